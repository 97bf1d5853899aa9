Model 4: the harness's own load restored, and other drivers at the ports
========================================================================

`model-3 <model-3.rst>`_ found the models' input hold up to 5.69 ps more optimistic than the netlist view at SS, explained it by the Liberty pin lumping the port net's wire, and raised the allowance, which is the hold margin that ``doc/integration.rst`` asks the top to keep at the block's inputs, from 5 to 6 ps. It also left open whether other driving cells, or a clock that a top's buffer drives, would give more. This run adds those drivers and, in doing so, finds that the 5.69 ps came from the harness, not from the models. The runs were made on the working build of commit 21528ce, whose ECO layout equals that of `rebuild-2 <rebuild-2.rst>`_ and `rebuild-3 <rebuild-3.rst>`_ (``runs/manifest.sha256``).

The harness's fault
    The first sweep put a cell between each launch register and its input pin, and every such cell, down to an INVxp67 and an HB1xp67, gave at most 0.54 ps of optimism at SS, against 5.69 ps with the register driving the pin itself. A weaker driver should not track the model better, so the path through ``ref_data[97]`` was timed again in both views. In the netlist view the launching DFFHQNx1 saw 0.92 fF on its QN and switched in 47.74 ps; in the model view it saw 1.39 fF and took 51.56 ps. Each launch register feeds its QN back to its own D, so that D pin (0.55 fF at SS) loads the port net, but ``tests/model_timing/port_spef.py`` wrote the net's network from the block's parasitics with the register's QN as the driving node and left the D pin out, and a pin that is not a node of a net's parasitics carries no load in the timer. With the D pin added by hand to that one net's network, the netlist view's register switched in 51.53 ps, against the model's 51.56 ps. The port net's resistance, 229 ohm to a BUFx4 input, played no measurable part, so the cause given in `model-3 <model-3.rst>`_ was wrong, and its figures for the inputs rest on the fault.

Fix
    ``port_spef.py`` ties each launch register's D to the driving node with 0.001 ohm, as it ties the harness registers on the clock, and now stops when any harness pin on a port net is not a node of the network written for that net. ``make model-timing-broken`` shows it stopping on a harness with one extra load on ``launch_rst_n``::

        port_spef: FAIL  net launch_rst_n: harness pins ['extra_load:A'] are not in its network
        model_timing: a harness load left out of the port net's parasitics fails, as it must

    The allowance goes back to 5 ps (``MODEL_TIMING_ALLOW``), the value that `model-1 <model-1.rst>`_ set, since the raise to 6 ps rested on the fault. The models themselves are unchanged.

Result of ``make model-timing`` (3 minutes 23 s, 6 of 6 corners and modes passed; the underated model and the spoiled harness both fail as they must)::

    model_timing: slow func: inputs setup: model minus netlist -0.56 (cmd_data[52]) to +0.00 ps (ref_data[78]), 401 pins, within the allowance
    model_timing: slow func: inputs hold: model minus netlist -4.87 (cmd_data[52]) to +0.39 ps (ref_data[68]), 401 pins, within the allowance
    model_timing: slow func: outputs setup: model minus netlist -0.38 (mv_data[94]) to -0.08 ps (scan_out[5]), 114 pins, within the allowance
    model_timing: slow func: outputs hold: model minus netlist -0.36 (scan_out[14]) to +0.05 ps (mv_data[95]), 114 pins, within the allowance

.. list-table::
   :header-rows: 1

   * - Model minus netlist view, ps
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS, func and shift
     - -0.56 to +0.00
     - -4.87 to +0.39
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - FF, func and shift
     - -0.25 to +0.06
     - -2.49 to +0.05
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - TT, func and shift
     - -0.28 to +0.04
     - -3.23 to +0.16
     - -0.28 to -0.09
     - -0.21 to +0.05

Shift mode gave the same ranges as functional mode to within 0.01 ps. It times the same paths: holding the scan flops' SE pins at 1 removes no path, because the scan flop's setup and hold checks on D carry no condition on SE, so every port's setup slack in shift mode is its functional slack plus 9,057 ps and its hold slack is the same. The shift-mode comparison therefore adds only the longer period. The outputs and ``scan_en``'s window (1,117.3 ps before and 297.5 ps after a clock edge at SS) are as in `model-3 <model-3.rst>`_, since no harness pin was missing on those nets. The model is never more than 0.39 ps optimistic; where it differs more, it is pessimistic (the hold of ``cmd_data[52]``, 4.87 ps at SS).

Other drivers at the ports
    ``make model-timing-drivers`` repeats the comparison at SS and FF in functional mode with eleven other arrangements, each in a harness of its own, with the same allowance: DFFHQNx2 and DFFHQNx3 as the registers; a BUFx2, BUFx4, INVx1, INVxp67 or HB1xp67 between each launch register and its input pin; a BUFx2, BUFx4 or BUFx12f driving the block's clock pin alone, as the last buffer of a top's clock tree would, with the harness registers on the clock port; and a BUFx2 both on the clock and at each input. It passed all 22 comparisons in 5 minutes 51 s with 12 sessions at a time.

.. list-table::
   :header-rows: 1

   * - Model minus netlist view, ps
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - DFFHQNx2 registers, SS
     - -0.63 to -0.20
     - -4.86 to +0.62
     - -0.39 to -0.08
     - -0.32 to -0.06
   * - DFFHQNx2 registers, FF
     - -0.26 to +0.01
     - -2.47 to +0.12
     - -0.58 to -0.20
     - -0.08 to +0.06
   * - DFFHQNx3 registers, SS
     - -0.72 to -0.16
     - -4.95 to +0.62
     - -0.39 to -0.08
     - -0.32 to -0.03
   * - DFFHQNx3 registers, FF
     - -0.24 to +0.04
     - -2.51 to +0.13
     - -0.58 to -0.20
     - -0.09 to +0.06
   * - BUFx2 at each input, SS
     - -0.55 to -0.15
     - -4.93 to +0.50
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - BUFx2 at each input, FF
     - -0.29 to +0.02
     - -2.50 to +0.11
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - BUFx4 at each input, SS
     - -0.56 to -0.08
     - -4.98 to +0.54
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - BUFx4 at each input, FF
     - -0.28 to +0.05
     - -2.53 to +0.11
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - INVx1 at each input, SS
     - -0.54 to -0.12
     - -4.90 to +0.39
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - INVx1 at each input, FF
     - -0.27 to +0.04
     - -2.53 to +0.10
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - INVxp67 at each input, SS
     - -0.52 to -0.02
     - -4.91 to +0.31
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - INVxp67 at each input, FF
     - -0.26 to +0.08
     - -2.53 to +0.07
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - HB1xp67 at each input, SS
     - -0.52 to -0.02
     - -4.91 to +0.31
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - HB1xp67 at each input, FF
     - -0.26 to +0.07
     - -2.49 to +0.07
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - BUFx2 on the clock, SS
     - -0.25 to +0.31
     - -5.32 to -0.05
     - -0.84 to -0.52
     - -0.05 to +0.35
   * - BUFx2 on the clock, FF
     - +0.10 to +0.41
     - -2.96 to -0.40
     - -1.03 to -0.67
     - +0.25 to +0.40
   * - BUFx4 on the clock, SS
     - +0.02 to +0.57
     - -5.53 to -0.26
     - -0.99 to -0.67
     - +0.17 to +0.58
   * - BUFx4 on the clock, FF
     - +0.18 to +0.49
     - -2.95 to -0.40
     - -0.94 to -0.58
     - +0.25 to +0.40
   * - BUFx12f on the clock, SS
     - -0.04 to +0.52
     - -5.51 to -0.24
     - -1.02 to -0.71
     - +0.18 to +0.58
   * - BUFx12f on the clock, FF
     - +0.10 to +0.41
     - -2.94 to -0.39
     - -0.89 to -0.53
     - +0.16 to +0.31
   * - BUFx2 on the clock and at each input, SS
     - -0.23 to +0.16
     - -5.38 to +0.05
     - -0.84 to -0.52
     - -0.05 to +0.35
   * - BUFx2 on the clock and at each input, FF
     - +0.07 to +0.37
     - -2.95 to -0.35
     - -1.03 to -0.67
     - +0.25 to +0.40

The largest optimism in any arrangement is 0.62 ps (the inputs' hold at SS with DFFHQNx2 or DFFHQNx3 registers). A driver on the clock moves the differences by under 1 ps in either direction.

A first arrangement of the clock driver also loaded it with all 521 harness registers. Its output slew then reached 728 ps at SS (BUFx4), far beyond any clock tree's, and the models read up to 2.69 ps optimistic (setup at ``nbr_ready``, with the harness's D pins restored); that arrangement was replaced by the driver of the block's pin alone before the run above.

Not checked
    The timer grounds coupling capacitance, here as in sign-off's timing, so crosstalk is not timed. A top's clock tree is represented by one buffer on the block's pin; the wires from your level to the block's pins are not modelled.
