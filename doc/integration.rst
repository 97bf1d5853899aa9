Integration notes
=================

These notes are for the owners of the inter-prediction block and of the decoder top, who place eight copies of ``dmvr``, two per decode pipe. The ports and their behaviour are in the interface document (``doc/interface.rst``). This page covers what you need to place, connect, time and power the block.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``, from the layout after the late kit ECO, which is the signed layout with 300 hold buffers added and 2 cells resized. Every view is timed with the late kit's Liberty (the xp33 drives, the half adder and the inverting majority removed) and extraction rules (10% more capacitance on M2 to M7). The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Checked by
   * - ``dmvr.gds``
     - Layout, with the nine SRAM macros as black boxes
     - The ECO's stream (``make eco-gds``, ``flow/gds.tcl``)
     - Sign-off's drc and lvs checks of the ECO's layout (``signoff-6``, ``release-2``)
   * - ``dmvr.lef``
     - Abstract: outline, pins, obstructions
     - The ECO's abstract (``make eco-views``, ``flow/views.tcl``)
     - ``tests/check_abstract.py``: size, pins, directions, layers and shapes equal the layout, in ``make handoff`` (``release-2``)
   * - ``dmvr_SS.lib``, ``dmvr_TT.lib``, ``dmvr_FF.lib``
     - Timing models, one per corner
     - ``flow/views.tcl``, one session per corner with that corner's Liberty alone, from the constraints without driving cells
     - ``tests/check_views.py`` (corner order) and ``make model-timing`` and ``make model-timing-drivers`` (models against the netlist), in ``make checks`` (``release-2``)
   * - ``dmvr.v``
     - Netlist, with the tap cells and without fill
     - The ECO (``make eco``, ``eco/eco.tcl``)
     - Sign-off's rtl, gatesim and frozen checks of the same database, and both timing checks above (``signoff-6``, ``release-2``)
   * - ``dmvr_SS.spef``, ``dmvr_TT.spef``, ``dmvr_FF.spef``
     - Parasitics, one per corner
     - The ECO's whole sign-off run (the kit has one set of rules, so the three files hold one extraction)
     - ``make handoff-sdc-check`` (``handoff-1``, ``release-2``)
   * - ``dmvr_func.sdc``, ``dmvr_shift.sdc``
     - Stand-alone constraints, one per mode
     - ``make handoff-sdc`` (``flow/handoff_sdc.tcl``, ``flow/handoff_sdc.py``)
     - ``make handoff-sdc-check`` and its self-test ``make handoff-sdc-broken`` (``handoff-1``, ``release-2``)
   * - ``dmvr_pins.csv``
     - Pin order: name, layer, edge, position
     - ``flow/pin_order.py`` from the ECO's DEF
     - Sign-off's frozen check, 0 changes to pins and pin order (``signoff-6``, ``release-2``)

Pin order
---------

Every signal pin is on the west edge. From north to south the groups are ``mv_*``, ``cmd_*``, ``clk``, ``rst_n``, ``ref_*``, ``nbr_*``, ``scan_*``, which is the inter-prediction block's order for its east edge. Within a group the bits run in ascending order from north to south, and the pins alternate between M4 and M6 at an even pitch over the core's height. ``dmvr_pins.csv`` gives the exact positions.

Timing
------

The block is timed at 943 ps in functional mode and at 10 ns in scan shift mode, at SS (0.63 V, 100 C), TT and FF, with 5% on-chip variation. The port budgets count from the clock's arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block
     - What is left for you
   * - ``ref_*``, ``nbr_*`` inputs
     - 380 ps input delay
     - 380 ps from your launch to the pin, ready outputs included
   * - ``cmd_*``
     - 470 ps
     - 470 ps
   * - ``mv_*``
     - 380 ps output delay
     - 943 - 380 ps inside the block, 380 ps for you, ``mv_ready`` included
   * - ``rst_n``
     - 470 ps, as the command port
     - 470 ps

Every input is registered at the edge and every output, ready outputs included, comes straight from a register. Each port is driven by a BUFx2 and loaded with 5 fF in the block's timing, so drive each input at least as strongly.

Clock
    The clock enters at ``clk`` in the middle of the west edge. The SRAM macros are clocked about 50 ps ahead of the registers around them. On the hand-off layout the clock reaches the registers after these delays from the ``clk`` pin (``release-2``):

    .. list-table::
       :header-rows: 1

       * - Corner
         - Mean insertion delay
         - Reference register, early and late
         - Skew
       * - SS
         - 283.6 ps
         - 261.9 and 305.3 ps
         - 24.4 ps
       * - TT
         - 210.0 ps
         - 194.9 and 225.1 ps
         - not reported
       * - FF
         - 168.7 ps
         - 155.5 and 181.9 ps
         - 14.2 ps

Stand-alone constraints
    ``dmvr_func.sdc`` and ``dmvr_shift.sdc`` each hold one mode's clock, uncertainty, derates, scan enable, drivers and loads, and every port delay as a number against ``clk``. The budgets count from a reference register's clock arrival, the late one at SS for every ``-max`` number and the early one at FF for every ``-min`` number, as the table above gives them. So an input of the command port has ``-max 775.3`` (470 + 305.3) and ``-min 155.5``, and an output of the vector port has ``-max 74.7`` (380 - 305.3) and ``-min -155.5``. Read alone with ``dmvr.v`` and a corner's parasitics, either file leaves no end unconstrained, and setup at SS and hold at FF equal the ECO's sign-off (``handoff-1``). At TT, and for hold at SS or setup at FF, shift the numbers by that corner's difference in arrival before you time the ports: unshifted, hold at SS reads -69.9 ps at ``scan_in[12]`` where the block has +34.6 ps, and the outputs read up to 106 ps too optimistic. In shift mode the file holds the scan flops' SE pins at 1 and the clock gates' SE pins at 0, instead of ``scan_en`` at the port, because a gate whose SE is held at 1 passes no rising edge in the timer.

Timing models
    The models carry the block's delays without on-chip variation. Apply the same 5% derate to the model's arcs as to your own cells (``set_timing_derate`` on every cell, the model included), because the models' clock-to-output arcs would otherwise be about 5% too fast. ``make model-timing`` times the models against the block's netlist and parasitics with one register beyond every port, each corner and mode in a session of its own. The model may show at most 5 ps more slack than the netlist view at any port, so keep 5 ps of hold margin at the block's inputs when you time your level with the models. With a DFFHQNx1 at each port the models showed at most 0.40 ps more slack than the netlist view, and with the eleven other drivers and clock buffers of ``make model-timing-drivers`` at most 0.62 ps (``eco-6``). The models were written from the flow's own extraction, which reads the block's internal setup paths 6.1 ps worse than sign-off's (``handoff-1``).

Flat timing
    Parasitics read for the block under its instance name (``read_spef -path``) are not used for the nets that cross its ports, because the timer looks them up on your net. Write the block's network of each such net into your own net's parasitics, as ``make model-timing`` does (``tests/model_timing/port_spef.py``), or extract those nets whole at your level. Every pin of your own on such a net must be a node of that network too, since the timer gives a pin outside a net's parasitics no load.

Crosstalk
    Sign-off grounds every coupling capacitance at its value. The project's own target times the hand-off layout with the coupling taken twice for late timing and not at all for early timing: setup +42.4 ps at SS and hold +3.2 ps at SS and +1.4 ps at FF, in both modes (``eco-6``). The ECO's 300 hold buffers serve this target alone. The bound covers only the block's own wires, so your wires over the block and to its pins are not in it.

Reset and scan
--------------

``rst_n`` is synchronous and active low. Hold it low for at least one cycle, and reset the upstream block's command and sample streams with it, as the interface document describes (Reset). The block has no asynchronous input and no crossing in functional mode. ``rst_n`` is timed as a command input: it must settle at most 470 ps after the clock reaches the registers, which is 775.3 ps after the edge at ``clk`` at SS, and must not change earlier than 155.5 ps after that edge at FF.

For test, ``scan_en`` high selects shift mode, in which the 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Every flop is a scan flop, and the clock gates pass the clock while ``scan_en`` is high. Chains invert where the kit's scan flop has only an inverting output. ``make scan-shift`` simulates every chain on the routed netlist.

``scan_en`` fans out to every scan flop and clock gate through a tree of buffers, and both timed modes hold it constant, so the models have no arc on it. Change it only inside this window around a clock edge at ``clk`` (``release-2``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Settled before the edge
     - Held after the edge
   * - SS
     - 1,118.2 ps
     - 297.5 ps
   * - TT
     - 828.8 ps
     - 221.7 ps
   * - FF
     - 690.6 ps
     - 177.6 ps

Power
-----

The block has one supply, VDD, and ground, VSS. Its own grid ends in an M8 and M9 mesh of 1.6 um straps, M8 east-west at a pitch of 10.8 um and M9 north-south at 21.6 um, which your grid must meet on M9. The static drop check feeds each rail at these points, which model a bump array of about 43 x 44.5 um per rail over the block:

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - x (um)
     - y (um)
   * - VDD
     - M9
     - 18.36, 61.56, 104.76, 147.96
     - 22.2, 66.7, 111.2, 155.7, 200.2
   * - VSS
     - M9
     - 29.16, 72.36, 115.56, 158.76
     - 22.2, 66.7, 111.2, 155.7, 200.2

Connect at least at these points. The block's share of the static drop budget is 3% of the supply per rail, and on the hand-off layout it drops 2.03% on VDD and 1.80% on VSS (``signoff-6``). The drop of your own grid adds to it, so your budget must leave room for the block's share. The block draws 66.5 mW on the workload at TT.

Estimates
---------

The SRAM macros have typical views only. Their timing arcs carry a 15% derate at every corner, and their power is what their Liberty and the specification state (2.5 mW for each window macro and 1.2 mW for the template macro). Every timing figure of a path through a macro, the block's power and both drop figures are therefore estimates.
