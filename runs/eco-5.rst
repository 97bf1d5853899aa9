ECO 5: the frozen check tried again, and the frozen netlist judged by sign-off
=============================================================================

The ECO's sign-off (`eco-4 <eco-4.rst>`_) stops at its ``frozen`` check, which compares the ECO's layout with the signed one. The check was run again on 2026-12-23 with the same command version (signoff 1.6d) on the working build of commit a3af491, whose ECO layout is that of `eco-4 <eco-4.rst>`_ (not rebuilt, since its inputs had not changed), as ``signoff run signoff/dmvr_eco.toml --only frozen`` into its own folder. It stopped with the same message, because the ECO changed no cell and its DEF is byte for byte the signed one::

    OPEN  frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself

The command also takes a netlist as the start of the check, for the ports, the netlist, the logic and the clock tree, though not for the pins, the pin order, the outline or the placement. ``signoff/dmvr_eco_netlist.toml`` names the signed layout's netlist (``build/layout/6_final.v``) as the start, with the ECO's layout as the final one and the same limits and macros as the ECO's configuration. ``make eco-frozen-netlist`` runs its ``frozen`` check, and ``make signoff`` now runs it after the ECO's whole run. On the same build it passed::

    PASS  frozen       4 of 4 items passed, 73 s
            pass ports: 0 changes
            pass netlist: 0 changes
            pass logic: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0

A first attempt without the two macros stopped because the command's layout tool could not find the template macro's cell, and is not counted.

.. list-table::
   :header-rows: 1

   * - Kept
     - Judged by
     - Result
   * - ports, netlist, logic, clock tree
     - sign-off, ``make eco-frozen-netlist``
     - 0 changes
   * - pins, pin order, outline, placement
     - ``eco/check_frozen.py`` in ``make eco-check``
     - 0 changes, 0 cells moved

The ECO's own configuration keeps the signed DEF as its start with six kinds (pins, pin order, outline, logic, placement and clock tree), so its sign-off stays SIGNOFF OPEN on ``frozen``, and the item stays listed as a fault of the command (``signoff/pending``). Of those six, sign-off has now judged the logic and the clock tree, besides the ports and the netlist. The project's own check still stands in for the pins, the pin order, the outline and the placement.

Tried once more at commit 9d53c13 (signoff 1.6d, the same build; ``signoff run signoff/dmvr_eco.toml --only frozen`` into its own folder), the check stopped in 13 s with the same message, ``error run: frozen.start is the final layout itself``. The ECO's DEF is still byte for byte the signed one, so the row stays as it is. Tried again at commit 748abc5 on the build of `rebuild-2 <rebuild-2.rst>`_ (signoff 1.6d), it stopped in 11 s with the same message, and once more at commit 21528ce on the working build (signoff 1.6d), in 8 s with the same message; the ECO's DEF still equals the signed one byte for byte.

Tried again at commit 80b7380 on the working build (signoff 1.6d), both ways: with the signed DEF as the start, the check stopped in 7 s with ``error run: frozen.start is the final layout itself`` (the ECO's DEF still equals the signed one byte for byte); with a copy of the configuration, kept under ``build/`` and not committed, that names the signed database ``build/layout/6_final.odb`` as the start, it stopped in 27 s with ``openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129``. The row stays as it is.

Closed in `eco-6 <eco-6.rst>`_: the ECO now repairs hold against a bound on crosstalk and changes the layout (300 buffers added, 2 cells resized), so its sign-off compares two different layouts, and its ``frozen`` check passed with 0 changes in all six kinds. The row is taken out of ``signoff/pending``, and the netlist configuration of this record and its make target are removed, since the ECO's netlist now differs from the signed one by design.
