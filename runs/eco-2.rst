ECO 2: recorded sign-off of the late kit ECO
============================================

This run repeats the ECO of `eco-1 <eco-1.rst>`_ on a fresh build of commit 48d21ef, whose RTL, constraints and flow are those of the frozen design (2473f7d) and of `signoff-2 <signoff-2.rst>`_. ``make route eco eco-gds eco-report`` rebuilt the signed layout from synthesis to GDS and applied the late kit to it; ``signoff run signoff/dmvr_eco.toml --record`` then judged the ECO's layout at the late kit's corners and wrote its figures to ``runs/signoff.csv``.

The rebuilt signed layout repeats signoff-2: clock skew 23.6 ps and mean insertion delay 275.1 ps at SS, 13.4 ps and 163.6 ps at FF, from the flow's final report. The ECO again had nothing to change:

::

    eco: 0 banned instances in the signed layout
    eco: before_setup_slack_slow 72.3
    eco: before_hold_slack_fast 11.0
    eco: 0 cells resized, 0 added, 0 removed, 0 moved
    eco: banned_after 0

Excerpt of the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  corners      17 of 17 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.0333 % (at most 3), 14.2 mV at u_window.u_l0b_hi.u_macro
            drop/VSS 1.7974 % (at most 3), 12.6 mV at u_template.u_ram.u_macro
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows
    PASS  lvs          7 of 7 items passed
    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: power_mw=66.477 setup_slack_ns=0.07839 hold_slack_ns=0.0121
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Banned instances, before and after
     - 0 and 0
   * - Instances changed, added, removed
     - 0, 0, 0
   * - Setup slack, func, SS, late kit
     - +78.4 ps
   * - Hold slack, func, FF, late kit
     - +12.1 ps
   * - Static IR drop, VDD and VSS
     - 2.03% and 1.80% (estimate: typical-only macro power)
   * - Power on the workload, TT
     - 66.5 mW (estimate: typical-only macro power)
   * - Outline, pins, macro placement
     - unchanged: the ECO's DEF is byte for byte the signed one

Every check ran and passed except ``frozen``, which stays open as a fault of the command. The check stops with "frozen.start is the final layout itself" when the start and the final layout are the same file content, which is what an ECO that changes no cell writes. Naming the signed database (``6_final.odb``) as the start instead was tried once with ``--only frozen``; the command's own layout tool then stops with "incompatible database schema revision 0.139 > 0.129", so the start stays the signed DEF. The check was run again later on the same build with the same command version (``signoff run signoff/dmvr_eco.toml --only frozen`` into its own folder) and stopped with the same message. ``make eco-check`` stands in. ``eco/check_frozen.py`` compares the ECO's DEF with the signed one: die area, rows, every pin entry and every macro's master, place and orientation must be equal, and standard cells are counted as resized, added, removed and moved, with nets whose routing changed. Its self-test spoils a copy of the signed layout three ways (a macro moved, a pin moved, the die widened) and each is seen to fail. ``eco/check_banned.py`` counts the banned cells in both layouts and the ECO's netlist, with a self-test that is seen to catch a planted xp33 cell, and ``tests/check_clock.py`` compares the clock tree at the late kit with the specification::

    check_frozen: 525 pins, 9 macros, 1620 rows compared; cells_resized 0, cells_added 0, cells_removed 0, cells_moved 0, nets_changed 0
    check_frozen: PASS  build/eco/7_eco.def against build/layout/6_final.def
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 143953
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.4 mean, 50.2 to 60.6 ps
    check_clock: fast: skew 14.2 ps, insertion 168.0 mean and 175.0 max, macro lead 27.4 mean, 22.8 to 30.5 ps

The two DEF files are also identical byte for byte (``cmp``).

A second build of commit ff69c16 in another folder (the continuous-integration checkout, ``make route`` after ``.ci/run``, which passed its four steps in about 10 minutes) gave databases byte for byte equal to this build's at 3_gpl, 4_dpl, 5_1_cts, 5_2_grt, 5_3_route and 6_final (md5 of each ``.odb``), with the same clock skew of 23.6 ps at SS.

The hand-off views (``make handoff``) now come from this ECO'd database: GDS, netlist and parasitics as the ECO wrote them, the abstract, and one timing model per corner, each written in a session of its own from the late kit's Liberty.
