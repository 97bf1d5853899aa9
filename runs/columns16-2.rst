Columns 16, run 2: layout and sign-off of the unit at 16 lanes
==============================================================

**Withdrawn.** The 16-lane layout was a second design beside the one at full size, which the requirements do not ask for, and its smaller die does not meet the outline goal of the limits that it included. Its configuration (``signoff/dmvr16.toml``), its make targets (``make route-16`` and ``make signoff-16``) and ``flow/columns16.mk`` have been taken out of the build. The 16-lane schedule of the RTL stays, and ``make bench-16`` tests it. This record stays as history.

``make route-16`` builds the 16-lane unit from a copy of the top whose ``COLUMNS`` default is 16 (``build/columns16/dmvr.sv``) and a design file that names it. It runs the same flow as the signed design, with the core sized by the 52% rule from the unit's own cell area rather than the frozen outline, and ``make signoff-16`` judges the result with ``signoff/dmvr16.toml``, which is ``signoff/dmvr.toml`` with the files of this build. The run below is ``signoff run signoff/dmvr16.toml --record`` on commit f9c2bae, after the two tests of `mutants-2 <mutants-2.rst>`_ were added to the ``config`` case. A first run on commit 646007d, before the second of those tests, also passed and had survivor 0.

.. image:: columns16-2.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 lanes (this run)
     - 32 lanes (`signoff-4 <signoff-4.rst>`_)
   * - Core
     - 170.856 x 213.570 um, 51.99% at the floorplan
     - 174.690 x 218.430 um, 51.97%
   * - Cells at synthesis and after routing
     - 39,980 and 47,276
     - 46,295 and 55,292
   * - Setup slack, func, SS
     - +38.8 ps
     - +81.3 ps
   * - Hold slack, FF
     - +9.0 ps
     - +12.1 ps
   * - ``block_cycles``
     - 3,473 (limit 6,550; the bench holds 3,500)
     - 2,530 (limit 3,500)
   * - Power on the workload, TT (estimate)
     - 64.1 mW
     - 66.3 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.95% and 1.87%
     - 2.03% and 1.80%
   * - Coverage, lines and branches
     - 98.8% and 98.2%
     - 99.8% and 99.5%
   * - Mutants caught
     - 28 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

Excerpt of the report::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.038757 ns, u_cost.op_t2_q[46] to u_cost.mean_difference_q[0][4][20]
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 21 (all): rtl/dmvr_search.sv:177: bit 0 of a constant inverted in 'position + 6'd1'
            note: survivor 108 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0
    PASS  drc          3 of 3 items passed
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
    figures: synth_cells=39980 power_mw=64.107 setup_slack_ns=0.038757 hold_slack_ns=0.008958
    SIGNOFF PASS dmvr16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path at 16 lanes is in the cost engine's mean stage, which the 32-lane unit also has, and not in the 16-lane schedule. The first global route left an overflow of 4 (3 vertical, against 1 for the 32-lane layout), which the repair and detailed route cleared: the router reported no marker, and the layout was built twice, at 4 and at 8 threads, with the same slack. The 16-lane unit has no late kit ECO, no hand-off views beyond those that ``make route-16`` writes into ``build/columns16/layout/views``, and no run of the whole of ``make checks``. Its scan shift simulation was run alone (``make scan-shift LAYOUT_DIR=build/columns16/layout SCAN_DIR=build/columns16/scan_shift``) and passed all 16 chains, and ``make bench-16`` passed all 11 runs. Power and IR drop rest on typical-only macro power and are estimates.
