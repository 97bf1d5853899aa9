Hand-off 1: stand-alone constraints per mode
============================================

``make handoff`` used to copy ``constraints/dmvr.sdc``, which sources the sign-off command's helper from its install path and picks its mode from a variable. A timer at the decoder top has neither. The hand-off now carries ``dmvr_func.sdc`` and ``dmvr_shift.sdc``, which ``make handoff-sdc`` writes (``flow/handoff_sdc.tcl`` and ``flow/handoff_sdc.py``). Each holds the clock, the uncertainty, the derates, the scan enable's case analysis, the port drivers and loads, and every port delay as a number in ps against ``clk``. The runs below were made on commit 3cc60d2, on the ECO's layout and the parasitics of its whole sign-off run (`signoff-6 <signoff-6.rst>`_).

Port delays
    The project constraints count each budget from the clock arrival at one reference register, the one nearest the mean arrival at the registers. Timing the same ports both ways showed that the timer counts a reference pin's budget from that register's late arrival in setup and from its early arrival in hold, never from the mean. Numbers built on the mean kept the block's WNS, since the worst paths are inside the block, but read input setup at SS 21.0 ps and input hold at FF 12.7 ps too optimistic. Each ``-max`` number is therefore the budget plus the late arrival at SS (inputs) or the budget minus it (outputs), and each ``-min`` number is the early arrival at FF, plus for inputs and minus for outputs. Both files state the arrivals that they assume, and those of TT, in their first lines:

    .. list-table::
       :header-rows: 1

       * - Corner
         - Early arrival
         - Late arrival
         - Mean arrival
       * - SS
         - 261.9 ps
         - 305.3 ps (the ``-max`` numbers)
         - 283.6 ps
       * - TT
         - 194.9 ps
         - 225.1 ps
         - 210.0 ps
       * - FF
         - 155.5 ps (the ``-min`` numbers)
         - 181.9 ps
         - 168.7 ps

    An input of the command port thus has ``-max 775.3`` and ``-min 155.5``, and the vector port's outputs ``-max 74.7`` and ``-min -155.5``.

Scan shift
    With ``scan_en`` held at 1 at the port, the timer drops the clock gates' only arc that passes a rising edge, because the arc's condition (ENA or SE) is then true, and 5,114 registers lost their clock (6,809 unconstrained ends). The shift file therefore holds the scan flops' SE pins at 1 and the 40 clock gates' SE pins at 0. ``scan_en`` reaches nothing else, and the gates' enable checks are the same with SE at 0 or 1, so the shift figures equal sign-off's.

Parasitics
    Timed alone on the flow's own extraction of the ECO's layout, setup at SS read +72.3 ps, 6.1 ps below sign-off's +78.4 ps, while on the extraction of the ECO's whole sign-off run every judged figure equals sign-off's. The two extractions differ in the via resistances that they take. The hand-off therefore carries the sign-off run's parasitics (SS, TT and FF, one extraction, since the kit has one set of rules), and ``make handoff`` takes them from that run's folder. The timing models were written from the flow's extraction, which reads the block's internal setup paths more pessimistically.

``make handoff-sdc-check`` times each file alone in a fresh session of its own for each corner, with the hand-off netlist and that corner's parasitics, and compares setup at SS and hold at FF with the ECO's sign-off report. It also compares the port paths at SS and FF in functional mode with the project constraints timed in the same session, and records the other corners. It passed all 14 items in 2 minutes::

    handoff_sdc: PASS   unconstrained func SS: 0 by check_setup, 0 checked ends without a setup requirement
    handoff_sdc: PASS   setup func SS: alone +78.4 ps (u_loader.g_row_group[0].window_row_q[98]$_DFF_P_/D), sign-off +78.4 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS   input setup func SS: alone +137.6 ps (nbr_valid), project constraints +137.7 ps (nbr_valid), off +0.0 ps against 1 ps
    handoff_sdc: PASS   hold func FF: alone +12.1 ps (u_window.lanes_q[0][1][107]$_DFF_P_/SI), sign-off +12.1 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS   input hold func FF: alone +13.7 ps (ref_data[159]), project constraints +13.7 ps (ref_data[159]), off +0.0 ps against 1 ps
    handoff_sdc: PASS   setup shift SS: alone +9135.4 ps (u_loader.g_row_group[0].window_row_q[98]$_DFF_P_/D), sign-off +9135.4 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS   hold shift FF: alone +12.1 ps (u_window.lanes_q[0][1][107]$_DFF_P_/SI), sign-off +12.1 ps, off +0.0 ps against 1 ps
    handoff_sdc: PASS  14 of 14 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - func, alone
     - func, sign-off
     - shift, alone
     - shift, sign-off
   * - Unconstrained ends at SS, TT, FF
     - 0, 0, 0
     - 0
     - 0, 0, 0
     - 0
   * - Setup WNS at SS
     - +78.4 ps
     - +78.4 ps
     - +9,135.4 ps
     - +9,135.4 ps
   * - Hold WNS at FF
     - +12.1 ps
     - +12.1 ps
     - +12.1 ps
     - +12.1 ps
   * - Setup WNS at TT, FF (recorded)
     - +152.5, +152.5 ps
     - +231.6, +277.2 ps
     - +9,209.5, +9,209.5 ps
     - +9,288.6, +9,334.2 ps
   * - Hold WNS at SS, TT (recorded)
     - -69.9, -14.9 ps
     - +34.6, +19.9 ps
     - -69.9, -14.9 ps
     - +34.6, +19.9 ps

``make handoff-sdc-broken`` spoils two copies of the functional file. One without the reference port's input delays must fail on unconstrained ends, and one with the worst input's ``-max`` number 5 ps later must fail on input setup. Both failed as they must::

    open: handoff_sdc: FAIL   unconstrained func SS: 160 by check_setup, 160 checked ends without a setup requirement
    moved: handoff_sdc: FAIL   input setup func SS: alone +132.6 ps (nbr_valid), project constraints +137.7 ps (nbr_valid), off -5.0 ps against 1 ps
    handoff_sdc: PASS  both spoiled copies failed

What stays open
    One number per port cannot follow the clock from corner to corner. At SS and TT the files time the ports against the FF early arrival in hold and at TT and FF against the SS late arrival in setup, so hold at SS reads -69.9 ps at ``scan_in[12]`` where the block has +34.6 ps, and the outputs read up to 106.4 ps too optimistic in hold at SS and 123.4 ps in setup at FF. ``doc/integration.rst`` (Timing) tells the top to shift the numbers by the difference in arrival before it times the ports at another corner. The reference register that the timer picks here is not always sign-off's, because the SRAM macros count in its mean: in shift mode the port figures differ from the project constraints' by up to 2.0 ps, which is recorded, not judged.
