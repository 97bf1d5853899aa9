Rebuild 3: the whole sign-off rebuilt with the model timing in both modes
=========================================================================

``make model-timing`` now times the hand-off models in scan shift mode as well (`model-2 <model-2.rst>`_), and ``make checks`` runs it. To show that the release commit still rebuilds every result, ``make signoff`` and then ``make manifest-check`` were run in a fresh clone of commit 5a5ff22 with ``build/`` linked to an empty folder, on the machine of `rebuild-2 <rebuild-2.rst>`_ (Debian 13, AMD EPYC, 15 cores, 47 GB, signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - fresh clone, ``build/`` linked to an empty folder
     - 5a5ff22
     - passed: the design's run passed 29 checks (``lock`` N/A in a clone outside the project's folder), the ECO's run passed 28 with ``frozen`` open, and the frozen netlist check, every own check and ``make eco-check`` passed; ``make manifest-check`` found all 21 results equal to ``runs/manifest.sha256``
     - 37 min

Excerpt (lines of the log)::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    floorplan: core 174.690 x 218.430 um, 809 rows of 3235 sites, utilization 51.97%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8714.8 wire_length_um=4.8282e+05 power_mw=66.26 period_ns=0.943 setup_slack_ns=0.081267 hold_slack_ns=0.012139 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    OPEN  frozen       0 of 1 items passed, 120 s
    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8714.8 wire_length_um=4.8282e+05 power_mw=66.477 period_ns=0.943 setup_slack_ns=0.07839 hold_slack_ns=0.0121 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 50 s
    model_timing: slow func: PASS
    model_timing: slow shift: PASS
    model_timing: fast func: PASS
    model_timing: fast shift: PASS
    model_timing: typical func: PASS
    model_timing: typical shift: PASS
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.4 mean, 50.2 to 60.6 ps
    check_manifest: 21 of 21 files equal the manifest

The ``PASS  frozen`` line is ``make eco-frozen-netlist``, and the second clock line is ``make eco-check``, which times the ECO's layout at the late kit.

Every figure equals `rebuild-2 <rebuild-2.rst>`_ and `signoff-5 <signoff-5.rst>`_. The build took 37 minutes against 29 in `rebuild-2 <rebuild-2.rst>`_, although ``make checks`` alone now takes 10 minutes instead of 17 on the working build; the sign-off runs' checks took longer here (``ir`` 630 s against 511 s), and the cause was not looked into. This is the same machine as `rebuild-2 <rebuild-2.rst>`_, so the comparison with another machine stays open.

In the working checkout, the test command passed its 6 steps in 8 minutes from a clean clone of the same commit with an empty ``HOME``, and ``make checks`` passed in 10 minutes on the working build.
