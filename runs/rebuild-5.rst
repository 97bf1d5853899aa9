Rebuild 5: the whole sign-off rebuilt with the ECO's hold repair against the crosstalk bound
===========================================================================================

The late kit ECO of `eco-6 <eco-6.rst>`_ now changes the layout, its sign-off's ``frozen`` check compares two layouts, ``make checks`` holds the crosstalk bound, and ``runs/manifest.sha256`` was written again from the working build for the ECO's five results and four hand-off views. To show that the commit rebuilds every result from nothing and equals that manifest, ``make signoff`` and then ``make manifest-check`` were run in a fresh clone of commit f28772d with ``build/`` linked to an empty folder, on the machine of `rebuild-2 <rebuild-2.rst>`_ (Debian 13, AMD EPYC, 15 cores, 47 GB, signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - fresh clone, ``build/`` linked to an empty folder
     - f28772d
     - passed: the design's run passed 29 checks (``lock`` N/A in a clone outside the project's folder), the ECO's run passed 29 with ``frozen`` (6 of 6), every own check with its self-tests and ``make eco-check`` passed; ``make manifest-check`` found all 21 results equal to ``runs/manifest.sha256``
     - 35 min

Excerpt (lines of the log)::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    floorplan: core 174.690 x 218.430 um, 809 rows of 3235 sites, utilization 51.97%
    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    eco: bound_before_hold_slack_fast -8.8
    eco: 2 cells resized, 300 added, 0 removed, 0 moved
    eco: bound_after_hold_slack_fast 1.4
    PASS  frozen       6 of 6 items passed, 262 s
    SIGNOFF PASS dmvr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    63 passed, 0 failed
    model_timing: slow func: inputs hold: model minus netlist -4.88 (cmd_data[52]) to +0.40 ps (ref_data[144]), 401 pins, within the allowance
    check_bound: PASS
    crosstalk: the coupling taken 40 times fails, as it must
    check_frozen: 525 pins, 9 macros, 1620 rows compared; cells_resized 2, cells_added 300, cells_removed 0, cells_moved 0, fill_changed 918, nets_changed 668
    check_manifest: 21 of 21 files equal the manifest

Every figure of both sign-off runs equals `signoff-5 <signoff-5.rst>`_ and `eco-6 <eco-6.rst>`_: setup +81.3 ps and hold +12.1 ps, and at the late kit +78.4 ps and +12.1 ps with 8,738 um2 of cells; 46,295 cells at synthesis, 2,530 cycles a block, 66.26 mW and 66.48 mW. The ECO from an empty build wrote the same layout as the working build, so its 300 buffers are placed and routed alike on each run. The crosstalk bound and the model timing gave the figures of `eco-6 <eco-6.rst>`_. The build ran on the same machine as `rebuild-2 <rebuild-2.rst>`_, so the comparison with another machine stays open.

``bash .ci/run`` in a fresh clone of commit 9ef06f6 with an empty ``HOME`` then passed 6 of 6 steps in 6 minutes (348 s) on the same machine.
