Model 2: the timing models in scan shift mode
=============================================

`model-1 <model-1.rst>`_ held the hand-off models to the netlist view in functional mode only. The decoder top will also time its scan shift mode with these models, since the block hands off one model per corner, written in functional mode. ``make model-timing`` now times the harness of `model-1 <model-1.rst>`_ in both modes at each corner, each corner and mode in a session of its own: functional mode at 943 ps with ``scan_en`` held at 0, and shift mode at 10 ns with the scan flops held in shift. The six netlist sessions run side by side, so the whole check takes about 3 minutes instead of 8. The run was made on the build of `rebuild-2 <rebuild-2.rst>`_, whose ECO layout is unchanged since.

First attempt
    With ``scan_en`` held at 1 at the port in the netlist view, as sign-off's shift mode holds it, only chains 12 to 15 had a path, and none of the sample inputs had one. Chains 0 to 11 start or end on registers behind clock gates, and a clock gate whose SE pin is held at 1 passes no clock edge in the timer, so every register behind a gate went untimed. The model, written in functional mode, times all of them, and the comparison failed as it must on pins with a path in one view only::

        model_timing: slow shift:   scan_in[0] hold_ps: a path in one view only
        model_timing: slow shift:   scan_out[0] setup_ps: a path in one view only
        model_timing: slow shift: FAIL

    The netlist view now holds shift mode at the SE pins of the 10,630 scan flops and leaves the clock gates' SE pins free, so every gate passes the clock as its enable allows, as in functional mode. The model view holds ``scan_en`` at the port as before.

Result::

    model_timing: slow shift: inputs setup: model minus netlist +0.65 (ref_valid) to +1.56 ps (nbr_data[96]), 401 pins, within the allowance
    model_timing: slow shift: inputs hold: model minus netlist -7.04 (cmd_data[52]) to -1.40 ps (scan_in[7]), 401 pins, within the allowance
    model_timing: slow shift: outputs setup: model minus netlist -3.50 (scan_out[7]) to -2.32 ps (mv_data[42]), 114 pins, within the allowance
    model_timing: slow shift: outputs hold: model minus netlist +1.43 (mv_data[51]) to +2.33 ps (scan_out[7]), 114 pins, within the allowance
    model_timing: fast shift: outputs hold: model minus netlist +1.82 (mv_data[10]) to +3.33 ps (scan_out[7]), 114 pins, within the allowance
    model_timing: typical shift: outputs hold: model minus netlist +1.72 (mv_data[18]) to +2.29 ps (mv_data[28]), 114 pins, within the allowance

.. list-table::
   :header-rows: 1

   * - Model minus netlist view, ps
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS, shift
     - +0.65 to +1.56
     - -7.04 to -1.40
     - -3.50 to -2.32
     - +1.43 to +2.33
   * - FF, shift
     - +0.88 to +1.75
     - -4.62 to -1.71
     - -4.22 to -2.43
     - +1.82 to +3.33
   * - TT, shift
     - +0.80 to +1.70
     - -5.35 to -1.65
     - -3.36 to -2.35
     - +1.72 to +2.29

The functional figures are those of `model-1 <model-1.rst>`_ at every corner, and the self-test (the slow model without its derate) fails as before, with all 114 outputs above the allowance.

Reading
    Every port has the same differences in both modes, and the same six reserved bits have no path. The paths through the ports do not depend on the mode: the scan chain ends reach the SI pins of their flops in both, and the functional inputs still reach the D pins of their flops in shift mode, since the scan flop's Liberty has no condition on those checks. The functional models therefore serve the shift mode too, and the top needs no shift-mode model. In shift mode they also hold the functional inputs to their setup and hold checks, which a top meets anyway in functional mode.

Not checked
    The port nets' wire resistance (at most 1.74 ps), coupling, and a top with a clock tree of its own remain outside the check, as in `model-1 <model-1.rst>`_. ``scan_en`` has no arc in either mode, and its window from the netlist view is unchanged.
