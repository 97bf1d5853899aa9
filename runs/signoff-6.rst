Sign-off 6: both layouts under the locked outline goal
======================================================

The limits now hold the outline frozen at RTL freeze as a goal, ``die_area_um2`` between 39,870 and 39,880 um2. The die of 179.010 x 222.750 um has 39,874.5 um2. Both whole runs were made on commit ef62d24, which adds that goal to the limits and changes nothing else, on the build of the earlier runs:

- ``signoff run signoff/dmvr.toml --record``, the signed layout at the kit;
- ``signoff run signoff/dmvr_eco.toml --record``, the late kit ECO's layout, which is the one handed off.

They ran side by side, in 54 and 52 minutes. Both ended in SIGNOFF PASS, and their ``goals`` checks passed ``die_area_um2`` and ``bench_block_cycles``. No layout stage ran again, and ``runs/signoff.csv`` holds the same figures as before, since both layouts are those of `signoff-5 <signoff-5.rst>`_ and `eco-6 <eco-6.rst>`_. The rows of the withdrawn 16-lane configuration were taken out of that file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed layout, kit
     - ECO's layout, late kit
   * - Die area
     - 39,874 um2 (goal 39,870 to 39,880)
     - 39,874 um2
   * - Cycles per 32x32 block
     - 2,530 (goal at most 3,500)
     - 2,530
   * - Setup WNS, func, SS
     - +81.3 ps
     - +78.4 ps
   * - Hold WNS, func, FF
     - +12.1 ps
     - +12.1 ps
   * - Setup WNS, shift, SS
     - +9,138.3 ps
     - +9,135.4 ps
   * - Hold WNS, shift, FF
     - +12.1 ps
     - +12.1 ps
   * - Static drop, VDD and VSS
     - 2.029% and 1.796% (estimate)
     - 2.033% and 1.797% (estimate)
   * - Cell area
     - 8,714.8 um2
     - 8,738.0 um2
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

Report lines of the signed layout's run::

    PASS  goals        3 of 3 items passed
            bench_block_cycles : 2530 (at most 3500)
            die_area_um2/min : 39874 (at least 39870)
            die_area_um2/max : 39874 (at most 39880)
    PASS  slack        36 of 36 items passed
            setup/func/SS : 0.081267 ns (at least 0), u_loader.vertical_fraction_q[9][1]$_DFF_P_/QN to u_loader.g_row_group[0].window_row_q[98]$_DFF_P_/D
            hold/func/FF : 0.012139 ns (at least 0), u_cost.mean_difference_q[0][1][9]$_DFFE_PP_/QN to u_cost.mean_difference_q[0][1][8]$_DFFE_PP_/SI
            note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
            drop/VDD : 2.029 % (at most 3), 14.2 mV at u_window.u_l0b_hi.u_macro (160.211, 147.528)
            drop/VSS : 1.7956 % (at most 3), 12.6 mV at u_template.u_ram.u_macro (31.85, 49.296)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
            note: 80988 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            opens : 0 of 61953 nets open
    N/A   frozen       the configuration freezes nothing
    SIGNOFF PASS dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Report lines of the ECO's run::

    PASS  goals        3 of 3 items passed
            die_area_um2/min : 39874 (at least 39870)
            die_area_um2/max : 39874 (at most 39880)
    PASS  slack        36 of 36 items passed
            setup/func/SS : 0.07839 ns (at least 0), u_loader.vertical_fraction_q[9][1]$_DFF_P_/QN to u_loader.g_row_group[0].window_row_q[98]$_DFF_P_/D
            hold/func/FF : 0.0121 ns (at least 0), u_window.lanes_q[0][1][127]$_DFF_P_/QN to u_window.lanes_q[0][1][107]$_DFF_P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD : 2.0334 % (at most 3), 14.2 mV at u_window.u_l0b_hi.u_macro (160.211, 147.528)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            opens : 0 of 62253 nets open
    PASS  frozen       6 of 6 items passed
            pins, pin_order, outline, logic, placement, clock_tree : 0 changes each
            cells_added 300, cells_resized 2, cells_removed 0, cells_moved 0, nets_rerouted 668
    SIGNOFF PASS dmvr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` check is not applicable in a recording run, since the figures are written rather than compared. The drop and power figures rest on typical-only macro power, and the paths through the SRAM macros on their typical-only timing views, so those are estimates, as each run notes.
