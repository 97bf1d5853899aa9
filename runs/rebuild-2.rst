Rebuild 2: the whole sign-off rebuilt on a named machine
========================================================

The earlier builds (`rebuild-1 <rebuild-1.rst>`_ and those before it) do not record the machine they ran on. This record rebuilds every result with ``make signoff`` on a machine that started with a new checkout and an empty build folder and cache, names the machine, and writes the digest of each result into ``runs/manifest.sha256`` (``make manifest``), so that a later build can be compared byte for byte with ``make manifest-check``.

Machine
    Debian 13 (trixie), AMD EPYC, 15 cores, 47 GB. Tool versions as in ``tools/README.rst`` (``make versions``), with Yosys 0.69+post, KLayout 0.30.8 and signoff 1.6d. Whether the earlier builds ran on the same hardware or system is not known, since their records do not say; their committed figures and pictures are what this build is compared with.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - first, in the working checkout, ``build/`` linked to an empty folder
     - 996efb0
     - Synthesis to GDS, the ECO, both sign-off runs, ``make eco-frozen-netlist`` and every own check passed up to the last target of ``make checks``, ``make drc-tiles-broken``, which stopped because its log folder did not exist: earlier builds had it from a run of ``make drc-tiles``. The target now makes its folder (commit 4b9d280); ``make drc-tiles-broken eco-check`` then passed on the same build.
     - 25 min to the stop, 3 min for the rest
   * - second, a fresh clone with an empty ``HOME``, ``build/`` linked to an empty folder
     - 4b9d280
     - passed: exit 0. The design's run passed 29 checks (``lock`` N/A, as below), the ECO's run passed 28 with ``frozen`` open, and every own check and ``make eco-check`` passed.
     - 29 min

Excerpt of the first build (lines of the log, with the items of the sign-off report's ``report.json`` under their check, each cut at its first semicolon, and without the pending row's reason that the report adds to the open item)::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    floorplan: core 174.690 x 218.430 um, 809 rows of 3235 sites, utilization 51.97%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    check_clock: fast: skew 13.4 ps, insertion 163.6 mean and 170.1 max, macro lead 26.9 mean, 22.9 to 29.8 ps
    PASS  coverage     3 of 3 items passed, 82 s
            lines: 99.817 % (at least 90), 1092 of 1094 covered
            branches: 99.541 % (at least 90), 434 of 436 covered
    PASS  mutants      2 of 2 items passed, 437 s
            all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 492 s
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
            note: 80988 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 511 s
            drop/VDD: 2.029 % (at most 3), 14.2 mV at u_window.u_l0b_hi.u_macro (160.211, 147.528)
            drop/VSS: 1.7956 % (at most 3), 12.6 mV at u_template.u_ram.u_macro (31.85, 49.296)
    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8714.8 wire_length_um=4.8282e+05 power_mw=66.26 period_ns=0.943 setup_slack_ns=0.081267 hold_slack_ns=0.012139 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dmvr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OPEN  frozen       0 of 1 items passed, 117 s
            error run: frozen.start is the final layout itself
    figures: bench_block_cycles=2530 bench_late_block_cycles=2530 synth_cells=46295 die_area_um2=39874 core_area_um2=38158 cell_area_um2=8714.8 wire_length_um=4.8282e+05 power_mw=66.477 period_ns=0.943 setup_slack_ns=0.07839 hold_slack_ns=0.0121 timed_endpoints=46836 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN dmvr_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 35 s
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.4 mean, 50.2 to 60.6 ps
    check_clock: fast: skew 14.2 ps, insertion 168.0 mean and 175.0 max, macro lead 27.4 mean, 22.8 to 30.5 ps
    check_frozen: 525 pins, 9 macros, 1620 rows compared; cells_resized 0, cells_added 0, cells_removed 0, cells_moved 0, nets_changed 0
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 143953

The second ``PASS  frozen`` is the run of ``signoff/dmvr_eco_netlist.toml`` (``make eco-frozen-netlist``), with the signed netlist as the start; the last four lines are ``make eco-check``, whose clock lines time the ECO's layout at the late kit.

In the working checkout the ``lock`` check compared the limits and passed, so the design's run counts 30 checks; in a clone outside the project's folder it has nothing to compare and prints N/A, as in `rebuild-1 <rebuild-1.rst>`_.

Compared with the earlier builds
    Every figure of both sign-off runs equals that of `signoff-5 <signoff-5.rst>`_ and `eco-4 <eco-4.rst>`_, to the last digit that the report prints: setup +81.3 ps and hold +12.1 ps, 46,295 cells, 2,530 cycles a block, power 66.26 mW, IR drop 2.029% and 1.7956%, 80,988 stock markers in the default draw, and at the late kit +78.4 ps and +12.1 ps. The clock tree gives 23.6 ps of skew at SS, as in `eco-2 <eco-2.rst>`_. Power and IR drop rest on typical-only macro power and are estimates.

    The routed layout's picture (``make route-picture``) has the same image data, byte for byte, as ``runs/signoff-2.png``, which an earlier build drew on 2026-12-22: ``compare -metric AE`` counts 0 differing pixels, and the files differed only in the date and time chunks that the image converter wrote. The converter now leaves those chunks out (commit 6b153cd), so that a picture drawn again is the same file.

    The databases of the earlier builds were not kept, and their digests were not recorded, so no file of this build could be compared byte for byte with theirs. ``runs/manifest.sha256`` now holds the digests of 21 results of the first build: the synthesized netlist, the databases of global placement, detailed placement, clock tree, global route, detailed route and the final stage, the routed DEF, netlist, parasitics and GDS, and the ECO's database, DEF, netlist, parasitics, GDS, LEF and three timing models. ``make manifest-check`` compares a build with it, and its self-test ``make manifest-check-broken`` (part of ``make checks``) fails, as it must, on the manifest with one digest altered.

    The second build, in its own clone and folder, equals the manifest in all 21 files (``check_manifest: 21 of 21 files equal the manifest``), and its figures, clock reports and own checks' results equal the first build's.

Other runs on this machine
    On the first build, ``make drc-tiles`` (`drc-3 <drc-3.rst>`_) passed again in 28 minutes on 10 jobs, with the same counts: 414 of 414 windows clean apart from the stock rules, 308,685 stock markers in 13 rules, the macro pins' own markers 68, 123, 256 and 304, and no device of 154,963 n and 165,592 p farther than 30 um from a tap of its kind. ``make handoff`` wrote the hand-off views, held to their corners by ``tests/check_views.py``. In a clone of its own, the test command (``.ci/run``) passed its 6 steps in 9 minutes from a clean clone of commit 4b9d280 with an empty ``HOME``.

The ECO's ``frozen`` check, run here in the ECO's whole sign-off with signoff 1.6d, stopped with the same message as in `eco-5 <eco-5.rst>`_; the pending row stays (``signoff/pending``).
