Rebuild 4: the whole sign-off rebuilt with the strengthened own checks
=====================================================================

``make checks`` and ``make eco-check`` now hold more than they did in `rebuild-3 <rebuild-3.rst>`_: the model timing with the harness's own loads restored and eleven more driver arrangements (`model-4 <model-4.rst>`_), the four-state run of the routed netlist, and the checks whose gaps `checks-1 <checks-1.rst>`_ and `checks-2 <checks-2.rst>`_ closed. To show that the commit still rebuilds every result and passes every check from nothing, ``make signoff`` and then ``make manifest-check`` were run in a fresh clone of commit 1cdbb1d with ``build/`` linked to an empty folder, on the machine of `rebuild-2 <rebuild-2.rst>`_ (Debian 13, AMD EPYC, 15 cores, 47 GB, signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - fresh clone, ``build/`` linked to an empty folder
     - 1cdbb1d
     - passed: the design's run passed 29 checks (``lock`` N/A in a clone outside the project's folder), the ECO's run passed 28 with ``frozen`` open, and the frozen netlist check, every own check with its self-tests and ``make eco-check`` passed; ``make manifest-check`` found all 21 results equal to ``runs/manifest.sha256``
     - 40 min

Excerpt (lines of the log)::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    floorplan: core 174.690 x 218.430 um, 809 rows of 3235 sites, utilization 51.97%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 36 s
    xcheck_gates: the netlist without the reset fails, as it must
    check_views: self-test: fast view's setup and hold taken from the slow view fails as it must (cmd_data[0] hold_rising 1 fall_constraint: slow and fast are equal at all 49 shared points)
    63 passed, 0 failed
    check_manifest: the shortened manifest fails, as it must
    model_timing: a harness load left out of the port net's parasitics fails, as it must
    check_clock: slow: skew 24.4 ps, insertion 283.2 mean and 296.2 max, macro lead 55.4 mean, 50.2 to 60.6 ps
    check_manifest: 21 of 21 files equal the manifest

Every figure of both sign-off runs equals `rebuild-3 <rebuild-3.rst>`_ and `signoff-5 <signoff-5.rst>`_: setup +81.3 ps and hold +12.1 ps, +78.4 ps and +12.1 ps at the late kit, 46,295 cells, 2,530 cycles a block, 66.26 mW. The model timing and its eleven driver arrangements gave the figures of `model-4 <model-4.rst>`_. The build ran on the same machine as `rebuild-2 <rebuild-2.rst>`_, so the comparison with another machine stays open.
