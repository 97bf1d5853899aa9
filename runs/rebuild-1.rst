Rebuild 1: the whole sign-off from a clean checkout
===================================================

``make signoff`` was run in a fresh clone of the repository, with ``build/`` linked to an empty folder and an empty ``HOME``, to show that every result is rebuilt from the committed files alone. The target synthesizes, lays out and routes the design to GDS, applies the late kit and the ECO, writes the ECO's timing views, runs the whole sign-off of the frozen design and of the ECO, and then ``make checks`` and ``make eco-check``.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Time
   * - first
     - aa1fef5
     - both sign-off runs and ``make checks`` as below; ``make eco-check`` failed, because ``make signoff`` did not build the ECO's timing views that ``tests/check_views.py`` judges (``No such file or directory: 'build/eco/final/views'``). The folder that the earlier runs used had them from ``make handoff``.
     - stopped after 49 min
   * - second
     - 7e6142a (``make signoff`` now builds ``eco-views``)
     - passed: exit 0
     - 39 min

Excerpt of the second build::

    SIGNOFF PASS dmvr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    scan_shift: PASS
    xcheck: PASS
    check_targets: PASS
    mutant_proof: PASS  survivor 5 changes no output of dmvr_error_surface
    eqcheck verdict: PASS  EQUIVALENT (expected EQUIVALENT)
    eqcheck verdict: PASS  NOT-EQUIVALENT (expected NOT-EQUIVALENT): the designs differ at mv_data[47] in frame 2786
    check_frozen: PASS  build/eco/7_eco.def against build/layout/6_final.def
    check_clock: PASS
    rc=0 elapsed=2358

The ``lock`` check has nothing to compare outside the project's own folder and prints N/A, as in CI. Every figure of both runs equals that of `signoff-5 <signoff-5.rst>`_ and `eco-4 <eco-4.rst>`_ (setup +81.3 ps, hold +12.1 ps, power 66.26 mW, 46,295 cells; late kit +78.4 ps and +12.1 ps). Power and IR drop rest on typical-only macro power and are estimates.

Both builds were compared file by file (``cmp``) with the build behind the earlier runs: the synthesized netlist, the databases of every layout stage from global placement (``3_gpl``, ``4_dpl``, ``5_1_cts``, ``5_2_grt``, ``5_3_route``, ``6_final``), the GDS, the ECO's DEF and GDS, and its LEF and three timing models are byte for byte the same. All three builds ran on one machine; a build on another machine was not made.
