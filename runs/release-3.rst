Release 3: release 1.0.1, the release runs and a clean rebuild
==============================================================

Every run below was made on commit 8688dc3, which mends the search-loop assertion (`reset-1 <reset-1.rst>`_). The machine was new, so the project's own build folder started empty too: ``make route``, ``make eco`` and the ECO's stream, report and views rebuilt both layouts from the committed files before the release runs judged them. ``make signoff`` then ran in a new clone of the same commit with ``build/`` linked to another empty folder, and ``bash .ci/run`` ran in a third clone with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``signoff run signoff/dmvr.toml --release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 24 minutes (1,436 s)
   * - ``signoff run signoff/dmvr_eco.toml --release``
     - SIGNOFF PASS, 30 passed, nothing open
     - 23 minutes (1,366 s)
   * - ``make checks eco-check``, then ``make handoff handoff-sdc-check handoff-sdc-broken``
     - passed, every self-test failing as it must
     - 20 minutes (1,229 s)
   * - ``make signoff`` in a clean clone with an empty build folder
     - passed: both whole sign-off runs SIGNOFF PASS (29 passed each; ``lock`` is not applicable outside the project's folder), ``make checks``, ``make eco-check``, ``make handoff``, ``make handoff-sdc-check`` and ``make handoff-sdc-broken``
     - 51 minutes (3,043 s)
   * - ``bash .ci/run`` in a clean clone with an empty ``HOME``
     - 5 of 5 steps passed
     - 7 minutes (418 s)

Both release runs held all 16 items of ``record``. Their figures equal those of `release-2 <release-2.rst>`_ to the last digit::

    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8714.8 wire_length_um=4.8282e+05 power_mw=66.26 period_ns=0.943 setup_slack_ns=0.081267 hold_slack_ns=0.012139 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmvr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8738 wire_length_um=4.8477e+05 power_mw=66.483 period_ns=0.943 setup_slack_ns=0.07839 hold_slack_ns=0.0121 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmvr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's bench check now runs 12 runs, ``reset_sweep`` among them, on the RTL and on both netlists. Its mutant draw and its two survivors are those of release 2, and the loop fault is still caught::

    PASS  mutants      2 of 2 items passed, 1351 s
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 108 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0 as the condition of 'if (block_beats == 5'd0) begin', in the logic of u_template.full_q
    PASS  faults       2 of 2 items passed, 38 s

Lines of the project's own checks and the hand-off in the project's build::

    check_targets: pass  SLVT share of cells: 12.6% of 55292, target at most 28%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    check_bound: bound func x2/x0: setup_slack_slow +42.4, hold_slack_slow +3.2, setup_slack_fast +258.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_banned: PASS  build/layout/6_final.def: 0 banned instances of 143953
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 144225
    check_frozen: 525 pins, 9 macros, 1620 rows compared; cells_resized 2, cells_added 300, cells_removed 0, cells_moved 0, fill_changed 918, nets_changed 668
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.3 mean, 50.0 to 60.6 ps
    netlist_slow_func: time_ports: scan_en must settle 1118.2 ps before a clock edge at the pin and hold 297.5 ps after it
    check_abstract: size, pins, directions, layers and shapes equal the layout
    handoff_sdc: PASS   setup func SS: alone +78.4 ps (u_loader.g_row_group[0].window_row_q[98]$_DFF_P_/D), sign-off +78.4 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS   hold func FF: alone +12.1 ps (u_window.lanes_q[0][1][107]$_DFF_P_/SI), sign-off +12.1 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS  14 of 14 items passed

Lines of the clean rebuild::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS dmvr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_targets: pass  SLVT share of cells: 12.6% of 55292, target at most 28%
    check_bound: bound func x2/x0: setup_slack_slow +42.4, hold_slack_slow +3.2, setup_slack_fast +258.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 144225
    handoff_sdc: PASS  14 of 14 items passed
    handoff_sdc: PASS  both spoiled copies failed
    rc=0 wall=3043

Reading
    The RTL change is in assertions alone, which synthesis does not read, and the synthesized netlist is the same file as before (sha1 406dda33). Every figure that the README gives came out as in release 2, so no row changed except the run that it names. The hand-off views of the clean rebuild are the same files byte for byte as those of the project's build, except the ``*DATE`` line of the three parasitics files, which the extraction stamps with its time. No script or patch of the ECO became unneeded: the late kit ECO still runs on the same signed layout, and ``make signoff`` runs it.

Not run or not shown
    Sign-off's drc check ran its default draw of 83 of the 414 windows in each run, and its equivalence check left 1,006 compare points to random cycles. Timing through the SRAM macros, power and drop rest on typical-only macro views and are estimates. The build ran on a machine of the description of `rebuild-6 <rebuild-6.rst>`_, so repeatability across machines of another description is still not shown. The hand-off files of release 1.0 are not on this machine, so they were not compared byte for byte with these.
