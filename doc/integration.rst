Integration notes
=================

These notes are for the owners of the inter-prediction block and of the decoder top, who place eight copies of ``dmvr``, two per decode pipe. The ports and their behaviour are in the interface document (``doc/interface.rst``); this page covers what you need to place, connect, time and power the block.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``. Every view comes from the database after the late kit ECO and is timed with the late kit's Liberty and extraction rules, in which the xp33 drives, the half adder and the inverting majority are removed and M2 to M7 carry 10% more capacitance. The ECO changed no cell, so the layout is the signed one.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``dmvr.gds``
     - The ECO'd database streamed with the kit's cells; the nine SRAM macros are black boxes
   * - Abstract
     - ``dmvr.lef``
     - Abstract of the ECO'd database
   * - Timing models
     - ``dmvr_slow.lib``, ``dmvr_fast.lib``, ``dmvr_typical.lib``
     - One session per corner with that corner's late kit Liberty alone, from the SDC without driving cells
   * - Netlist
     - ``dmvr.v``
     - The ECO'd netlist, with the tap cells and without fill; the ECO'd database's netlist is proved equal to the RTL with ``scan_en`` at 0 by ``make equiv-eco`` (run ``equiv-1``)
   * - Parasitics
     - ``dmvr_slow.spef``, ``dmvr_fast.spef``
     - Extracted from the ECO'd database with the late kit's extraction rules
   * - Constraints
     - ``dmvr.sdc``
     - ``constraints/dmvr.sdc``, both modes
   * - Pin order
     - ``dmvr_pins.csv``
     - Written from the ECO'd database: name, layer, edge, position from north to south

The layout, abstract, timing models, netlist and slow parasitics are copies of build results whose SHA-256 digests are listed in ``runs/manifest.sha256``. After you rebuild, ``make manifest-check`` tells you whether your files are exactly those of the recorded build, and names each one that differs.

Pin order
---------

Every signal pin is on the west edge. From north to south the groups are ``mv_*``, ``cmd_*``, ``clk``, ``rst_n``, ``ref_*``, ``nbr_*``, ``scan_*``, which is the inter-prediction block's order for its east edge. Within a group the bits run in ascending order from north to south, and the pins alternate between M4 and M6 at an even pitch over the core's height. ``dmvr_pins.csv`` gives the exact positions.

Timing
------

The block is timed at 943 ps in functional mode and at 10 ns in scan shift mode, at SS (0.63 V, 100 C) and FF with 5% on-chip variation. The port budgets count from the mean clock arrival at the block's registers.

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

Inside the block the worst setup slack is +81.3 ps at SS and the worst hold slack +12.1 ps at FF (run ``signoff-2``), and +78.4 ps and +12.1 ps at the late kit on the layout that is handed off (run ``eco-6``). Hold inside the block depends on the clock that your level brings to the pin, so time hold flat with the block's netlist and parasitics at least once.

Sign-off's timing, like the flow's, grounds every coupling capacitance at its value. ``make crosstalk-bound`` times the handed-off layout once more with the coupling taken twice for late timing and not at all for early timing, so that every net sees its worst neighbours at once: setup +42.4 ps at SS and hold +3.2 ps at SS and +1.4 ps at FF, in both modes, with no end below zero (run ``eco-6``). The late kit ECO added 300 hold buffers for this bound; without them the block missed it by 7.5 ps at FF. The bound covers neighbours whose transitions are no faster than the net's own, and only the block's own wires: your wires over the block and to its pins are not in it.

Every input is registered at the edge and every output, ready outputs included, comes straight from a register. Each port is driven by a BUFx2 and loaded with 5 fF in the block's timing, so drive each input at least as strongly.

The clock enters at ``clk`` in the middle of the west edge. The block's registers are reached after the insertion delay that the timing models state; the SRAM macros are clocked about 50 ps earlier. Balance the block's clock pin against your own registers using the Liberty models, each of which was written with one corner loaded. ``make eco-check`` and ``make handoff`` hold every clock arc of the three models in order (slow above typical above fast) and the models' constraints free of driving cells, because a view written with several corners loaded or with the port's driving cell would show a fast clock-to-output that is too slow and hide a hold miss at your level.

The timing models carry the block's delays without on-chip variation. Apply the same 5% derate to the model's arcs as to your own cells (``set_timing_derate`` on every cell, the model included), because the models' clock-to-output arcs would otherwise be about 5% too fast. Timed without the derate on the model, the outputs showed up to 25 ps more setup slack and up to 24 ps more hold slack than the netlist view at SS (runs ``model-3`` and ``model-4``).

``make model-timing`` times the models against the block's netlist and parasitics. A harness puts one register beyond every port, clocked at the clock pin, and each corner and mode is timed in a session of its own. The netlist view carries the block's full network of every port net, the clock's included. The model may show at most 5 ps more slack than the netlist view at any port, in setup or in hold, so keep 5 ps of hold margin at the block's inputs when you time your level with the models. In run ``eco-6``, on the views written after the ECO's hold repair, with a DFFHQNx1 driving each input, the models showed at most 0.40 ps more slack than the netlist view at any port, corner and mode (0.39 ps on the earlier views, run ``model-4``), and where they differed more they were pessimistic (up to 4.88 ps of hold at ``cmd_data[52]``, SS). ``make model-timing-drivers`` repeats the comparison at SS and FF with other drivers: DFFHQNx2 and DFFHQNx3 registers; a BUFx2, BUFx4, INVx1, INVxp67 or HB1xp67 at each input; and a BUFx2, BUFx4 or BUFx12f driving the clock pin alone, as the last buffer of your clock tree would. None showed more than 0.62 ps of optimism (runs ``model-4`` and ``eco-6``, the latter on the views written after the ECO's hold repair). The same models serve your scan shift mode. There the timer still times every register's data input, because the cells' setup and hold checks carry no condition on the scan enable, so shift mode times the same port paths as functional mode at 10 ns, and every port showed the same differences (runs ``model-2`` and ``model-4``). The comparison grounds coupling capacitance, as sign-off does, and your clock tree beyond its last buffer and your wires to the pins are not modelled.

When you time your level flat instead, note that parasitics read for the block under its instance name (``read_spef -path``) are not used for the nets that cross its ports, because the timer looks them up on your net. Write the block's network of each such net into your own net's parasitics, as ``make model-timing`` does (``tests/model_timing/port_spef.py``), or extract those nets whole at your level. Without them the block's registers are clocked early by the delay of the clock's port net (about 2 ps at SS). Every pin of your own on such a net must be a node of that network too, since the timer gives a pin outside a net's parasitics no load; the harness's first version left its registers' own inputs out, which made the models look up to 5.69 ps optimistic (runs ``model-3`` and ``model-4``).

Reset and scan
--------------

``rst_n`` is synchronous and active low. Hold it low for at least one cycle, and reset the upstream block's command and sample streams with it, as the interface document describes (Reset). The block has no asynchronous input and no crossing in functional mode.

For test, ``scan_en`` high selects shift mode, in which the 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Every flop is a scan flop, and the clock gates pass the clock while ``scan_en`` is high. Chains invert where the kit's scan flop has only an inverting output; a shift simulation of every chain on the final netlist is part of ``make checks``.

The timing models have no arc on ``scan_en``, because both timed modes hold it constant. It fans out to every scan flop and clock gate through a chain of buffers, so it must settle 1,117 ps before a clock edge at ``clk`` and stay 298 ps after it at SS (690 ps and 178 ps at FF, run ``model-3``). Change it only with that much time around the edges, which is more than one functional cycle.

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

Connect at least at these points. The block's share of the static drop is 3% of the supply per rail; the drop of your own grid adds to it, so your budget must leave room for it. The check adds 2.5 mW for each window macro and 1.2 mW for the template macro to the macros' own Liberty power. Both figures are estimates, as is any drop figure that rests on them.
