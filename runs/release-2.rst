Release 2: release 1.0, the release runs and a clean rebuild
============================================================

Every run below was made on commit 508b7f6. The two release runs judged the build in the project's own folder, whose layouts are those of `signoff-6 <signoff-6.rst>`_. ``make signoff`` then ran in a new clone of the same commit with ``build/`` linked to an empty folder, so it rebuilt every result from the committed files. Each release run ran beside the rebuild, one after the other, and CI ran beside the end of the rebuild.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``signoff run signoff/dmvr_eco.toml --release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 35 minutes
   * - ``signoff run signoff/dmvr.toml --release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 39 minutes
   * - ``make signoff`` in a clean clone with an empty build folder
     - passed: both whole sign-off runs SIGNOFF PASS (29 passed each; ``lock`` is not applicable outside the project's folder), ``make checks``, ``make eco-check``, ``make handoff``, ``make handoff-sdc-check`` and ``make handoff-sdc-broken``
     - 107 minutes (6,408 s)
   * - ``bash .ci/run`` in a clean clone with an empty ``HOME``
     - 5 of 5 steps passed
     - 12 minutes (711 s)

A release run allows nothing open and adds the ``record`` check, which holds each main figure to ``runs/signoff.csv``. Both held all 16 items. Report lines of the ECO's release run, the layout handed off::

    PASS  slack        36 of 36 items passed
            setup/func/SS : 0.07839 ns (at least 0)
            hold/func/FF : 0.0121 ns (at least 0)
            note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            all : 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
            control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1006 of 34184 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            drop/VDD : 2.0334 % (at most 3); drop/VSS : 1.7974 % (at most 3)
    PASS  goals        3 of 3 items passed
            die_area_um2/min : 39874 (at least 39870); die_area_um2/max : 39874 (at most 39880)
    PASS  record       16 of 16 items passed
    figures: bench_block_cycles=2530 synth_cells=46295 die_area_um2=39874 cell_area_um2=8738 power_mw=66.483 setup_slack_ns=0.07839 hold_slack_ns=0.0121
    SIGNOFF PASS dmvr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Report lines of the signed layout's release run::

    PASS  slack        36 of 36 items passed
    PASS  faults       2 of 2 items passed
            broken_scan_chain : the command exited with 2 and printed 'scan_shift: FAIL  chain'
            search_loop_cycle : caught by bench:run/test=workload,case=workload: %Error: dmvr_search.sv:1007: Assertion failed in dmvr_tb.dut.u_search
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_block_cycles=2530 synth_cells=46295 die_area_um2=39874 cell_area_um2=8714.8 power_mw=66.26 setup_slack_ns=0.081267 hold_slack_ns=0.012139
    SIGNOFF PASS dmvr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines of the clean rebuild::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS dmvr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_targets: pass  SLVT share of cells: 12.6% of 55292, target at most 28%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    check_bound: bound func x2/x0: setup_slack_slow +42.4, hold_slack_slow +3.2, setup_slack_fast +258.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_banned: PASS  build/layout/6_final.def: 0 banned instances of 143953
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 144225
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.3 mean, 50.0 to 60.6 ps
    netlist_slow_func: time_ports: scan_en must settle 1118.2 ps before a clock edge at the pin and hold 297.5 ps after it
    check_abstract: size, pins, directions, layers and shapes equal the layout
    handoff_sdc: PASS   setup func SS: alone +78.4 ps, sign-off +78.4 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS   hold func FF: alone +12.1 ps, sign-off +12.1 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS  14 of 14 items passed
    handoff_sdc: PASS  both spoiled copies failed
    rc=0 wall=6408 s

Reading
    Every figure of both release runs, of the clean rebuild's two sign-off runs and of its own checks equals the figure that the README's table gives, so no row was corrected. The rebuild's hand-off views are the same files byte for byte as those of the project's build, except the ``*DATE`` line of the three parasitics files, which the extraction stamps with its time. The models against the netlist view showed at most 0.62 ps of optimism (``scan_in[8]``, hold at SS with DFFHQNx3 registers), within the 5 ps allowance. The rebuild took 107 minutes against 35 to 92 for earlier rebuilds, because the two release runs ran beside it.

Hand-off
    ``make handoff`` wrote ``dmvr.gds``, ``dmvr.lef``, ``dmvr_SS.lib``, ``dmvr_TT.lib``, ``dmvr_FF.lib``, ``dmvr.v``, ``dmvr_SS.spef``, ``dmvr_TT.spef``, ``dmvr_FF.spef``, ``dmvr_func.sdc``, ``dmvr_shift.sdc`` and ``dmvr_pins.csv``, all from the ECO's database at the late kit. ``doc/integration.rst`` describes each.

Not run or not shown
    Sign-off's drc check ran its default draw of 83 of the 414 windows in every run. Its equivalence check left 1,006 compare points to random cycles. Two mutants survive its draw (``README.md``, Release 1.0). Timing through the SRAM macros, power and drop rest on typical-only macro views and are estimates. The rebuild ran on the machine of `rebuild-6 <rebuild-6.rst>`_, so repeatability across machines of another description is not shown.
