ECO 6: hold repaired against a bound on crosstalk, and the late kit ECO signed off
=================================================================================

The timer of the flow and of sign-off grounds every coupling capacitance at its value. A neighbour that switches against a net in the same moment can make that coupling count up to twice, and one that switches with it can take it away, so grounded coupling is neither the slowest nor the fastest case. ``make crosstalk-bound`` (``tests/crosstalk/bound.tcl`` and ``tests/crosstalk/check_bound.py``) reads each corner's extraction twice: with the coupling times 2 for late timing (the data path and launch clock of a setup check, the capture clock of a hold check) and times 0 for early timing (the capture clock of a setup check, the data path and launch clock of a hold check). Every net then sees its worst neighbours at once, whatever their timing windows. A Miller factor of 2 is the bound for a neighbour whose transition is no faster than the net's own; a faster one can exceed it, and that case is not covered. The same session with both factors at 1 must give the flow's own final report at each corner, and it does, to the 0.1 ps of the report (setup +72.3 ps at SS and hold +11.0 ps at FF on the ECO's layout at the late kit). Its self-test, ``make crosstalk-bound-broken``, takes the coupling 40 times for late timing and must fail; it fails with 9,626 setup ends below zero at SS.

The runs were made on the working build of commit f35d5bf with the changes of this record, whose signed layout equals ``runs/manifest.sha256``.

The layouts before this ECO
    The signed layout at the kit, ``make crosstalk-bound XTALK_TARGET=signed``: setup +63.0 ps at SS against +75.7 ps nominal, and hold -5.8 ps at SS (1 end below zero) and -7.5 ps at FF (190 ends), the same in both modes. The ECO's layout of `eco-2 <eco-2.rst>`_, which equals the signed one, at the late kit (a copy of that build, ``XTALK_LAYOUT_DIR``): setup +42.3 ps at SS, hold -5.0 ps at SS (2 ends) and -8.8 ps at FF (216 ends). Of the 216 ends at FF, 215 are write-data pins of four window macros (``u_l1a_lo`` 75, ``u_l0b_hi`` 62, ``u_l1b_hi`` 46, ``u_l1a_hi`` 32), the worst of them reached from the window's write-data registers through an inverter and a buffer, and one is a scan input of the command decoder.

The change
    ``eco/eco.tcl`` now reads the extraction of the signed layout at the late kit with the bound (``read_spef -coupling_reduction_factor``, 2 for late and 0 for early timing) after its setup and hold repair at the nominal extraction, and repairs hold once more, with the scan enable free as before, padding only the ends under ``XTALK_HOLD_MARGIN_PS`` (3 ps, ``eco/eco.mk``), which leaves room for the wires of the new cells, which the repair only estimates. Every other step is as before: the unchanged cells are locked, the new and resized cells are placed around them, only their nets are routed again, the rows are filled and the routing is checked with the fill in place.

::

    eco: bound_before_hold_slack_slow -5.0
    eco: bound_before_hold_slack_fast -8.8
    [INFO RSZ-0046] Found 336 endpoints with hold violations.
    [INFO RSZ-0132] Resized 2 instances.
    [INFO RSZ-0032] Inserted 300 hold buffers.
    eco: 2 cells resized, 300 added, 0 removed, 0 moved
    eco: 593 nets to route again
    eco: 0 router markers with the fill in place, 0 antenna violations
    eco: after_setup_slack_slow 72.3
    eco: after_hold_slack_fast 11.0
    eco: bound_after_setup_slack_slow 42.4
    eco: bound_after_hold_slack_slow 3.2
    eco: bound_after_hold_slack_fast 1.4

The added cells are 254 BUFx2 and 46 BUFx4 (LVT). The two resized cells are the input buffer ``input6893`` (BUFx3 SLVT to BUFx2 LVT) and the hold buffer ``hold12135`` of the signed layout (BUFx2 to BUFx4). The stage took 13 s, and a first run into another folder wrote a DEF equal to this one byte for byte.

``make crosstalk-bound`` on the ECO's layout::

    check_bound: nominal setup_slack_slow +72.3, hold_slack_slow +34.9, setup_slack_fast +271.5, hold_slack_fast +11.0
    check_bound: bound func x2/x0: setup_slack_slow +42.4, hold_slack_slow +3.2, setup_slack_fast +258.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_bound: bound shift x2/x0: setup_slack_slow +9099.4, hold_slack_slow +3.2, setup_slack_fast +9315.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_bound: PASS

Sign-off of the ECO
    ``signoff run signoff/dmvr_eco.toml --record`` (signoff 1.6d, 10 minutes) ended in SIGNOFF PASS. Its ``frozen`` check, which had stopped since `eco-1 <eco-1.rst>`_ with "frozen.start is the final layout itself" because the ECO had written the signed layout back unchanged, now compares the two layouts and passes all six kinds it keeps::

        PASS  frozen       6 of 6 items passed
                note: nothing fails under the pending row dmvr_eco:frozen in signoff 1.6d: remove the row if its fault is mended
        PASS  slack        36 of 36 items passed
        PASS  ir           2 of 2 items passed
        PASS  drc          3 of 3 items passed
                note: the deck ran on 83 of the die's 414 windows; --seed draws others
        PASS  lvs          7 of 7 items passed
        figures: cell_area_um2=8738 wire_length_um=4.8477e+05 power_mw=66.483 setup_slack_ns=0.07839 hold_slack_ns=0.0121
        SIGNOFF PASS dmvr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    The frozen items: pins, pin order, outline, logic, placement and clock tree, 0 changes each, with 300 cells added, 2 resized, 0 removed, 0 moved and 668 nets routed again. The row ``dmvr_eco:frozen`` is taken out of ``signoff/pending``, which is now empty. ``make eco-check`` passed: 0 banned instances of 144,225 in the ECO's DEF; ``eco/check_frozen.py`` with outline, 525 pins, 9 macros and 1,620 rows equal, and cells_resized 2, cells_added 300, cells_removed 0, cells_moved 0, fill_changed 918, nets_changed 668; the ECO's netlist proved equal to the RTL; the clock tree at the late kit as before (skew 24.4 ps at SS, 14.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - Result, late kit
     - eco-2 (the signed layout unchanged)
     - eco-6
   * - Setup and hold slack, sign-off
     - +78.4 ps, +12.1 ps
     - +78.4 ps, +12.1 ps
   * - Setup and hold slack with the coupling bounded (flow's timer)
     - +42.3 ps, -8.8 ps (216 ends)
     - +42.4 ps, +1.4 ps
   * - Instances resized, added, removed, moved
     - 0, 0, 0, 0
     - 2, 300, 0, 0
   * - Cell area
     - 8,715 um2
     - 8,738 um2
   * - Power on the workload, TT
     - 66.48 mW (estimate: typical-only macro power)
     - 66.48 mW (estimate: typical-only macro power)
   * - Static IR drop, VDD and VSS
     - 2.03% and 1.80% (estimate)
     - 2.03% and 1.80% (estimate)
   * - Sign-off
     - SIGNOFF OPEN, frozen
     - SIGNOFF PASS

The signed layout of `signoff-2 <signoff-2.rst>`_ is not changed by this record, and it still misses the bound at the kit by 7.5 ps of hold; the layout that is handed off is the ECO's. The hand-off views were written again from the ECO's database (``make handoff``).

The own checks on this layout
    ``make checks`` then passed on the same working build, with ``runs/manifest.sha256`` written from it (commit f28772d, 16 minutes). Its model timing compares the new hand-off views with the netlist of the ECO's layout and the full parasitics of every port net, each corner and mode in a session of its own. With a DFFHQNx1 at every port, the models showed at most 0.40 ps more slack than the netlist view (``ref_data[144]``, hold at SS), against 0.39 ps on the views of `model-4 <model-4.rst>`_, and where they differed more they were pessimistic (up to 4.88 ps of hold at ``cmd_data[52]``, SS). With the eleven other driver arrangements of ``make model-timing-drivers`` none showed more than 0.62 ps (``scan_in[8]``, hold at SS, with DFFHQNx3 registers), as before. Every self-test failed as it must, among them the model timed at SS without the 5% derate on its own arcs (114 output pins above the allowance of 5 ps) and the coupling taken 40 times in ``make crosstalk-bound-broken``.

::

    model_timing: slow func: inputs hold: model minus netlist -4.88 (cmd_data[52]) to +0.40 ps (ref_data[144]), 401 pins, within the allowance
    model_timing: x3 slow: inputs hold: model minus netlist -4.94 (ref_valid) to +0.62 ps (scan_in[8]), 401 pins, within the allowance
    check_bound: PASS
    crosstalk: the coupling taken 40 times fails, as it must

Results for the late kit release
    The release asks for four results. Each is given here as the release runs measured it (`release-2 <release-2.rst>`_), on the layout handed off.

    The signed layout met the late kit unchanged: it holds no banned instance, and sign-off of that same layout at the late kit passed every check that it judged, with setup +78.4 ps at SS and hold +12.1 ps at FF (`eco-1 <eco-1.rst>`_, `eco-3 <eco-3.rst>`_). The 300 buffers and 2 resized cells of this ECO serve the project's own crosstalk target alone.

    .. list-table::
       :header-rows: 1

       * - Result
         - Before (signed layout)
         - After (ECO's layout)
       * - Banned instances: xp33 in every Vt flavor, half adders, inverting majority
         - 0 of 143,953
         - 0 of 144,225
       * - Instances resized, added, removed, moved
         - none
         - 2, 300, 0, 0 (668 nets routed again)
       * - Outline, pins, pin order, macro placement, logic, clock tree
         - as signed
         - 0 changes each (sign-off's ``frozen`` check)

    Every target at +10% capacitance on M2 to M7, from the ECO's release run:

    .. list-table::
       :header-rows: 1

       * - Target
         - func, SS
         - func, FF
         - shift, SS
         - shift, FF
       * - Setup WNS (>= 0)
         - +78.4 ps
         - +277.2 ps
         - +9,135.4 ps
         - +9,334.2 ps
       * - Hold WNS (>= 0)
         - +34.6 ps
         - +12.1 ps
         - +34.6 ps
         - +12.1 ps
       * - Output setup and hold (port budgets)
         - +262.0 and +92.0 ps
         - +373.3 and +46.0 ps
         - +9,318.9 and +92.0 ps
         - +9,430.3 and +46.0 ps
       * - Slew, capacitance (0 pins over)
         - 254 ps of 320, 8.7 fF of 23.0
         - 178 ps, 9.2 fF
         - as func
         - as func
       * - Port register skew (<= 47.2 ps)
         - 5.5 ps
         - 4.3 ps
         - 5.5 ps
         - 4.3 ps

    Static drop is 2.03% on VDD and 1.80% on VSS against 3% (estimate), DRC and LVS pass, and the crosstalk bound holds with setup +42.4 ps and hold +1.4 ps at FF (``make crosstalk-bound``).
