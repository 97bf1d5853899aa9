Model 3: the port nets' full parasitics in the netlist view
===========================================================

In `model-1 <model-1.rst>`_ and `model-2 <model-2.rst>`_ the netlist view of the harness carried each port net's capacitance as a lumped load, without its resistance, and the nets of ``clk`` and ``scan_en`` carried nothing, because the timer looks up a net's parasitics on the harness net and not on the block's. ``tests/model_timing/port_spef.py`` now writes the block's network of every net that crosses a port, ``clk`` and ``scan_en`` included, as parasitics of the harness net: the port node becomes the harness register's pin, the block's cell pins keep their names under the instance, and coupling capacitance is grounded at the net's own node. The harness registers on ``clk`` are tied to the clock's port node, since they take the clock at the block's pin. ``make model-timing`` reads this file after the block's own parasitics, at every corner and in both modes. The run was made on the build of `rebuild-2 <rebuild-2.rst>`_.

First run, at the allowance of 5 ps
    The outputs now agree within 0.6 ps in both directions, against 2.2 to 4.2 ps before: the clock's port net, 3.1 fF of wire with 555 ohm from the pin to the register tree's first buffer and 136 ohm to the macro tree's, delayed every register in the model and in neither netlist view before. At the inputs the model showed up to 5.69 ps more hold slack than the netlist view at SS, on 47 pins, and the check failed::

        model_timing: slow func: inputs hold: model minus netlist -2.99 (cmd_data[52]) to +5.69 ps (ref_data[97]), 401 pins, 47 above the allowance of 5 ps
        model_timing: slow func:   ref_data[97] hold_ps: model -121.65 ps, netlist -127.34 ps, +5.69 ps
        model_timing: slow func: FAIL

    The path through ``ref_data[97]`` shows why. In the netlist view the launching DFFHQNx1 drives the port net's network, 0.54 fF of wire and 229 ohm to a BUFx4 input of 0.53 fF, and switches in 47.74 ps. In the model view it drives the model's pin capacitance, 1.06 fF, which is the same wire and buffer input lumped at the pin, and switches in 51.56 ps with a slower slew (31.1 against 25.7 ps). Counted from the pin, the model also asks 2.0 ps less hold time (165.2 ps, against 167.2 ps from the netlist view's clock and data paths), part of which its table gives for the slower slew. A Liberty pin has no resistance, so a model cannot show the shielding of the port net, and its input hold is optimistic by this much whenever the driving cell is weak.

    With a DFFHQNx3 as the launching register instead of a DFFHQNx1, the same comparison at SS gave at most 2.72 ps (``scan_in[8]``). The block's constraints assume a BUFx2 at every input (``doc/integration.rst``, Timing), which drives more strongly than a DFFHQNx1, so 5.69 ps is the larger of the two bounds measured. This is one measurement on each side, not a sweep of drivers.

Fix
    The allowance is the hold margin that the integration notes ask the top to keep at the block's ports when it times the block with the models. That margin was 5 ps, set from the lumped-load figures of `model-1 <model-1.rst>`_, and it does not cover what the fuller netlist view shows, so the notes now ask for 6 ps and the check holds the models to that (``MODEL_TIMING_ALLOW`` = 6). The models themselves are unchanged.

Result::

    model_timing: slow func: inputs setup: model minus netlist -6.74 (ref_data[103]) to -2.15 ps (cmd_data[26]), 401 pins, within the allowance
    model_timing: slow func: inputs hold: model minus netlist -2.99 (cmd_data[52]) to +5.69 ps (ref_data[97]), 401 pins, within the allowance
    model_timing: slow func: outputs setup: model minus netlist -0.38 (mv_data[94]) to -0.08 ps (scan_out[5]), 114 pins, within the allowance
    model_timing: slow func: outputs hold: model minus netlist -0.36 (scan_out[14]) to +0.05 ps (mv_data[95]), 114 pins, within the allowance
    model_timing: the underated model fails, as it must

.. list-table::
   :header-rows: 1

   * - Model minus netlist view, ps
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS, lumped loads (model-1)
     - +0.65 to +1.56
     - -7.04 to -1.40
     - -3.50 to -2.32
     - +1.43 to +2.33
   * - SS, func and shift
     - -6.74 to -2.15
     - -2.99 to +5.69
     - -0.38 to -0.08
     - -0.36 to +0.05
   * - FF, func and shift
     - -3.34 to -0.81
     - -1.56 to +2.95
     - -0.58 to -0.21
     - -0.09 to +0.06
   * - TT, func and shift
     - -4.34 to -1.27
     - -1.91 to +3.93
     - -0.28 to -0.09
     - -0.21 to +0.05
   * - SS, DFFHQNx3 launching, func
     - -3.25 to -0.99
     - -3.59 to +2.72
     - -0.39 to -0.08
     - -0.32 to -0.03

Both modes gave the same ranges to within 0.01 ps. The self-test, the slow model without its derate, fails with all 114 outputs 17 to 25 ps above the allowance.

``scan_en``'s window, now with its port net's resistance, is 1,117.3 ps before and 297.5 ps after a clock edge at SS, 690.1 ps and 177.6 ps at FF, and 828.2 ps and 221.7 ps at TT.

Not checked
    Coupling is grounded, not timed as crosstalk. The top's own clock tree, its wires to the block's pins and its driving cells are not modelled beyond the two registers above.

Correction
    The cause given above is wrong, and so are this run's figures for the inputs. Each launch register of the harness feeds its QN back to its own D, so that D pin loads the port net, but ``port_spef.py`` left it out of the network that it wrote for the net, and a pin that is not a node of a net's parasitics carries no load in the timer. In the netlist view the DFFHQNx1 therefore drove 0.55 fF less than in the model view and switched 3.8 ps sooner; the port net's resistance played no measurable part. `model-4 <model-4.rst>`_ finds the fault, corrects the harness and repeats the run: the models then show at most 0.39 ps more slack than the netlist view at any port, and the allowance goes back to 5 ps.
