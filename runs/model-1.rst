Model 1: the hand-off timing models against the netlist view
============================================================

The decoder top will time the block with its Liberty models, so the models were timed against the block's own netlist and parasitics at every port. ``make model-timing`` builds a harness that puts one DFFHQNx1 beyond every port of the ECO'd block (405 launch flops on the inputs, 116 capture flops on the outputs), clocked at the clock pin with no tree of its own, with ``scan_en`` held at 0. Each corner is timed in a session of its own with the late kit's Liberty, once with the model (``dmvr_slow.lib``, ``dmvr_fast.lib``, ``dmvr_typical.lib``) and once with the ECO'd netlist and its SPEF read under the instance, with the clock, uncertainties and derates of the functional mode. ``tests/model_timing/compare.py`` then compares the worst setup and hold slack through each port pin. The model may show at most 5 ps more slack than the netlist view. The typical corner reads the slow extraction, since the kit has one set of RC rules and its model was written from it. The run was made on the build of `rebuild-2 <rebuild-2.rst>`_ (commit 4b9d280).

First attempt
    Without loads on the harness nets, the model showed up to 23.12 ps more hold slack than the netlist view at the slow corner (``ref_valid``, model -105.42 ps, netlist -128.54 ps) and up to 26.94 ps less setup slack. In the netlist view the launch flop of ``ref_valid`` drove 0.94 fF, and in the model view 4.35 fF, the model's pin capacitance. The block's SPEF gives the port net ``ref_valid`` 3.4151 fF of wire, but the timer did not use it: the parasitics read under the instance belong to the block's net, and the timer looks them up on the harness net that drives it. The same held for the output nets. ``tests/model_timing/port_loads.py`` now reads each port net's capacitance from the block's SPEF and sets it as a lumped load on the harness net. The wire's resistance is left out; the largest product of a port net's resistance and capacitance is 1.74 ps, which bounds the delay that this leaves out.

Result, with the loads::

    model_timing: slow: inputs setup: model minus netlist +0.65 (ref_valid) to +1.56 ps (cmd_data[27]), 401 pins, within the allowance
    model_timing: slow: inputs hold: model minus netlist -7.04 (cmd_data[52]) to -1.40 ps (scan_in[7]), 401 pins, within the allowance
    model_timing: slow: outputs setup: model minus netlist -3.50 (scan_out[7]) to -2.32 ps (mv_data[42]), 114 pins, within the allowance
    model_timing: slow: outputs hold: model minus netlist +1.43 (mv_data[51]) to +2.33 ps (scan_out[7]), 114 pins, within the allowance
    model_timing: fast: inputs setup: model minus netlist +0.88 (ref_valid) to +1.75 ps (rst_n), 401 pins, within the allowance
    model_timing: fast: inputs hold: model minus netlist -4.62 (cmd_data[52]) to -1.71 ps (scan_in[3]), 401 pins, within the allowance
    model_timing: fast: outputs setup: model minus netlist -4.22 (mv_data[28]) to -2.43 ps (mv_data[20]), 114 pins, within the allowance
    model_timing: fast: outputs hold: model minus netlist +1.82 (mv_data[10]) to +3.33 ps (scan_out[7]), 114 pins, within the allowance
    model_timing: fast: no path in either view through cmd_data[36], cmd_data[37], cmd_data[38], cmd_data[39], mv_data[0], mv_data[1]
    model_timing: fast: PASS
    model_timing: typical: inputs setup: model minus netlist +0.80 (ref_valid) to +1.70 ps (ref_data[43]), 401 pins, within the allowance
    model_timing: typical: inputs hold: model minus netlist -5.35 (cmd_data[52]) to -1.65 ps (scan_in[8]), 401 pins, within the allowance
    model_timing: typical: outputs setup: model minus netlist -3.36 (scan_out[7]) to -2.35 ps (mv_data[8]), 114 pins, within the allowance
    model_timing: typical: outputs hold: model minus netlist +1.72 (mv_data[18]) to +2.29 ps (mv_data[28]), 114 pins, within the allowance
    model_timing: typical: PASS

.. list-table::
   :header-rows: 1

   * - Model minus netlist view, ps
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - SS, no loads on the port nets (first attempt)
     - -26.94 to -0.44
     - -5.11 to +23.12
     - -4.99 to -2.74
     - +1.83 to +4.96
   * - SS
     - +0.65 to +1.56
     - -7.04 to -1.40
     - -3.50 to -2.32
     - +1.43 to +2.33
   * - FF
     - +0.88 to +1.75
     - -4.62 to -1.71
     - -4.22 to -2.43
     - +1.82 to +3.33
   * - TT (the slow extraction, as the model's)
     - +0.80 to +1.70
     - -5.35 to -1.65
     - -3.36 to -2.35
     - +1.72 to +2.29
   * - SS, model without the derate
     - +0.65 to +1.56
     - -7.04 to -1.40
     - +15.71 to +22.89
     - +18.99 to +26.51
   * - FF, model without the derate
     - +0.88 to +1.75
     - -4.62 to -1.71
     - +6.68 to +11.89
     - +12.20 to +16.89

Reading
    The models follow the netlist view within 3.33 ps in the optimistic direction, so the top can time the block with them if it keeps 5 ps of hold margin at the block's ports (``doc/integration.rst``, Timing). The models carry delays without on-chip variation: timed with the 5% derate on their own arcs, as on every other cell, they agree with the netlist view; timed without it, the outputs show up to 27 ps too much slack. ``make model-timing-broken`` is the self-test: the slow model timed without its derate must fail against the netlist view, and it fails with all 114 outputs above the allowance. The six pins with no path in either view are the four reserved command bits that the block does not read and the two reserved record bits that it holds at zero, as ``signoff/dmvr.toml`` lists them.

    The harness's own slacks are not judged. Its launch flops take the clock with no tree while the block's registers sit about 170 ps (FF) to 280 ps (SS) behind the clock pin, so hold at the inputs reads -97 ps at FF and -135 ps at SS in both views; at the top, the clock tree must balance the launching registers against the insertion delay that the models state.

scan_en
    The models have no arc on ``scan_en``, because both timed modes hold it constant. The netlist session of each corner therefore times it before the case analysis is set, from an input delay of zero, and prints the window that it needs around a clock edge at the clock pin::

        time_ports: scan_en must settle 1108.1 ps before a clock edge at the pin and hold 295.4 ps after it      (SS)
        time_ports: scan_en must settle 680.8 ps before a clock edge at the pin and hold 178.8 ps after it       (FF)
        time_ports: scan_en must settle 818.6 ps before a clock edge at the pin and hold 221.1 ps after it       (TT)

    ``scan_en`` reaches the farthest scan flop through a chain of about twenty buffers, and the nearest flops sit on the pin's own net, so it needs more than one functional cycle to settle at SS. That is no fault in the block's two modes, in which it does not change, but a switch between shift and capture must leave it that long. A first version of the measurement read the slack of the setup search after starting the hold search, which frees the first search's path ends, and the timer stopped with a segmentation fault; ``make model-timing`` failed on it, and each slack is now read before the next search.

Runs
    ``make checks`` passed on this build with the check at the slow and fast corners (11 minutes in all). The typical corner and the ``scan_en`` window were added after that, and ``make model-timing`` then passed alone at all three corners in 8 minutes, with the same figures at the other two.

Not checked
    The scan shift mode, the port nets' wire resistance (bounded above at 1.74 ps), coupling, and a top with a clock tree of its own, where the common clock path would be credited back. The check times the ECO'd block at the late kit only.
