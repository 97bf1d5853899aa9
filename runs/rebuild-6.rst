Rebuild 6: every result rebuilt on a new machine and compared with the manifest
===============================================================================

`rebuild-2 <rebuild-2.rst>`_ to `rebuild-5 <rebuild-5.rst>`_ ran on one machine, so whether another machine gives the same results was open. This build ran on a new machine: it started with a new checkout, no build folder, no cache and none of the Python packages that the checks import (pytest and numpy were installed first, as ``.ci/run`` installs them). Its description is the same as that of `rebuild-2 <rebuild-2.rst>`_: Debian 13 (trixie), AMD EPYC (family 23 model 1 stepping 2 as ``lscpu`` reports it), 15 cores, 47 GB, kernel 7.3.0, signoff 1.6d, with the tool versions of ``tools/README.rst``. Whether the hardware under it differs from that of the earlier machine is not known; the earlier records do not give the CPU model number.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - the new checkout, ``build/`` linked to an empty folder
     - d95c285
     - passed: the design's run passed 30 checks (``lock`` passes in the project's own folder, where the locked limits are found, and is N/A in a clone elsewhere), the ECO's run passed 30 with ``frozen`` (6 of 6), every own check with its self-tests and ``make eco-check`` passed; ``make manifest-check`` found all 21 results equal to ``runs/manifest.sha256``
     - 92 min (5,503 s)
   * - ``make mutant-proof-top-reset``, one thread, beside the build
     - d95c285
     - passed: survivor 108 changes no output of ``dmvr`` from a free start through the reset, and all three self-tests failed as they must
     - 57 min (3,412 s)

Excerpt (lines of the logs)::

    synth: 46295 cells, 7022.2 um2 of cells, 12483.3 um2 of macros, SLVT 7.3%
    floorplan: core 174.690 x 218.430 um, 809 rows of 3235 sites, utilization 51.97%
    check_clock: slow: skew 23.6 ps, insertion 275.1 mean and 287.3 max, macro lead 54.1 mean, 49.1 to 59.1 ps
    SIGNOFF PASS dmvr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco: bound_before_hold_slack_fast -8.8
    eco: 2 cells resized, 300 added, 0 removed, 0 moved
    eco: bound_after_hold_slack_fast 1.4
    PASS  frozen       6 of 6 items passed, 495 s
    SIGNOFF PASS dmvr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    63 passed, 0 failed
    model_timing: slow func: inputs hold: model minus netlist -4.88 (cmd_data[52]) to +0.40 ps (ref_data[144]), 401 pins, within the allowance
    check_bound: bound func x2/x0: setup_slack_slow +42.4, hold_slack_slow +3.2, setup_slack_fast +258.3, hold_slack_fast +1.4; ends below zero setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0
    check_manifest: 21 of 21 files equal the manifest
    mutant_proof_reset: PASS  survivor 108 changes no output of dmvr from a free start through the reset (3412 s)

Reading
    Every figure of both sign-off runs equals `signoff-5 <signoff-5.rst>`_ and `eco-6 <eco-6.rst>`_: setup +81.3 ps and hold +12.1 ps, and at the late kit +78.4 ps and +12.1 ps with 8,738 um2 of cells; 46,295 cells at synthesis, 2,530 cycles a block, 66.26 mW and 66.48 mW. The synthesized netlist, every layout database from global placement on, the routed netlist, both parasitics files and the GDS, the ECO's layout and its four hand-off views are the same files byte for byte as those of the build that wrote the manifest, on the earlier machine. The routed clock skew at SS is 23.6 ps, as in every build since `rebuild-2 <rebuild-2.rst>`_. The last ``check_clock`` of ``make eco-check`` gives 24.4 ps on the ECO's report at the late kit, the figure of the one early build that `eco-2 <eco-2.rst>`_ names; that the early figure was read from such a report stays a reading, not a finding.

    The build took 92 minutes against 35 in `rebuild-5 <rebuild-5.rst>`_, with the proof running beside it on one core; the ECO's ``frozen`` check alone took 495 s against 262 s. The results do not depend on it, since every step runs with a pinned thread count.

Not shown
    A machine of another description, another system or other tool versions; the two machines here may share their hardware model.

``bash .ci/run`` in a fresh clone of commit ef7bb90 with an empty ``HOME`` then passed 6 of 6 steps in 17 minutes (992 s) on the same machine: the function checks 178 s, the bench at 16 lanes 27 s, the mutant proofs 451 s, the flow through placement with equivalence and the early run 307 s, the floorplan check 24 s.
