Equivalence 1: the routed netlist against the RTL
=================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register, and in every run so far (signoff-2 to signoff-5, `release-1 <release-1.rst>`_) it notes that 1,006 of its 34,184 compare points, the cost engine's partial sums (``u_cost.g_half[0].partial_q`` and others), rest on 20,000 random cycles and not on a proof. Its ``equiv`` check proves the final netlist equal to the synthesized one in full, and CI proves the placed netlist equal to the RTL (``make ci``), but until this run no proof joined the routed netlist itself to the RTL.

``make equiv-final`` (part of ``make checks``) writes the netlist of the routed database ``build/layout/6_final.odb`` and proves it equal to the RTL with the equivalence job of ``make eqcheck`` (``tools/README.rst``), in functional mode (``scan_en`` held at 0, ``scan_out`` left out, the nine SRAMs compared at their pins). ``make equiv-eco`` (part of ``make eco-check``) does the same for the ECO's database. ``make equiv-final-broken`` is the self-test: a copy of the routed netlist with one AND2 instance made an OR2 must end with the verdict NOT-EQUIVALENT.

Run on the build of `signoff-5 <signoff-5.rst>`_ (RTL and layout of commit f9c2bae), with the check's commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Verdict
     - Time
   * - ``equiv-final``
     - routed database (6_final.odb)
     - EQUIVALENT, whole proof with a checked certificate
     - 30 s
   * - ``equiv-eco``
     - ECO database (7_eco.odb)
     - EQUIVALENT, whole proof with a checked certificate
     - 31 s
   * - ``equiv-final-broken``
     - routed netlist, instance ``_2648_`` AND2x2 made OR2x2
     - NOT-EQUIVALENT, as required ("the designs differ at mv_data[47] in frame 2786")
     - 3 min 20 s

Excerpt::

    eqcheck verdict: PASS  EQUIVALENT (expected EQUIVALENT)
    break_netlist: instance _2648_ changed from AND2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_L in build/checks/equiv_broken/changed.v
    eqcheck verdict: PASS  NOT-EQUIVALENT (expected NOT-EQUIVALENT): the designs differ at mv_data[47] in frame 2786

What it leaves out: scan mode (``scan_en`` at 1) is not compared, which the scan shift simulation of ``make checks`` covers for the chains alone; the SRAMs are black boxes compared at their pins; and the partial sums that sign-off's ``rtl`` check left to random cycles are now covered by this proof, not by that check, whose note stands in every run.
