Sign-off 2: whole run after the power grid rework
=================================================

The second whole sign-off run was made on commit f786938 (the grid of ``pdn-1``), rebuilt by ``make route`` in an empty build folder and run with ``signoff run signoff/dmvr.toml --record``. It ended in SIGNOFF PASS with 29 checks passed and five not applicable (frozen, antenna, rebuilt, levels, record). The figures went into ``runs/signoff.csv``. ``make checks`` passed on the same build (58 passed, 0 failed, each self-test seen to fail on its bad input).

::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 109 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0 ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Setup slack, func, SS
     - +36.1 ps
     - +81.3 ps
   * - Hold slack, func, FF
     - +10.6 ps
     - +12.1 ps
   * - Setup and hold slack, shift, SS and FF
     - +9,093 ps and +10.6 ps
     - +9,138 ps and +12.1 ps
   * - Static drop, worst rail (estimate)
     - 5.54%
     - 2.03%
   * - DRC markers judged
     - 415
     - 0
   * - Power, workload (estimate)
     - 66.3 mW
     - 66.3 mW
   * - Cell area after routing
     - 8,716 um2
     - 8,715 um2
   * - Utilization after routing
     - 56.9%
     - 56.4%

The setup gain comes with the new grid's placement and routing of the same netlist, not from a change of logic. The macro timing views are typical only, so paths that touch the SRAMs and the power figures are estimates.

What was not checked
--------------------

The DRC deck ran on 83 of the 414 windows that sign-off draws. Two mutants survive: an inverted y-axis fit result and a template beat count that never reads zero. No bench run yet tells these apart, and both stand as open weaknesses of the testbench. A second build of the same commit in another folder gave a routed clock skew of 24.4 ps at SS against 23.6 ps here, with identical databases up to the clock tree, so routing does not repeat exactly between builds.
