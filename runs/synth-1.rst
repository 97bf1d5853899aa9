Synthesis 1: the full RTL
=========================

The first synthesis of the whole design was run on the RTL at commit 9665aeb, with ``COLUMNS`` at its default of 32, by ``make synth``. It maps to the slow corner (SS, 0.63 V) with LVT cells first and SLVT allowed, in functional mode, and keeps every register of the RTL under its own name and polarity. It took 14 s on 8 threads. The RTL at commit 403afd1, about an hour later, was synthesized the same way, and both are given below.

Cells by unit
-------------

Counts are standard cells without the macros. Area is in um2, from Liberty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (9665aeb)
     - Area
     - SLVT cells
     - Cells (403afd1)
     - SLVT cells
   * - ``u_command``
     - 1,242
     - 193.3
     - 2
     - 1,175
     - 1
   * - ``u_loader``
     - 9,778
     - 1,593.8
     - 1,322
     - 9,853
     - 1,283
   * - ``u_window``
     - 12,766
     - 1,812.5
     - 56
     - 12,871
     - 80
   * - ``u_cost``
     - 12,133
     - 1,734.5
     - 1,030
     - 11,957
     - 1,269
   * - ``u_search``
     - 5,823
     - 828.0
     - 337
     - 5,690
     - 433
   * - ``u_template``
     - 2,999
     - 658.7
     - 8
     - 2,982
     - 24
   * - ``u_vector_out``
     - 915
     - 132.3
     - 69
     - 895
     - 81
   * - top
     - 971
     - 52.6
     - 56
     - 958
     - 122
   * - Total
     - 46,627
     - 7,005.7
     - 2,880 (6.2%)
     - 46,381
     - 3,293 (7.1%)

At 9665aeb the netlist holds 46,636 cells with the nine macros, 10,411 of them registers. The macros take 12,483 um2 by their Liberty area (12,810 um2 by their LEF outlines). The 37 clock gates of the RTL are all kept. The SLVT share is far below the limit of 28%.

Lane count
----------

The datapath supports 16 to 32 lanes. Above 32 a 32-wide candidate fills only half the lanes, because each reference gives one row a cycle, so more lanes would stand idle (review row R3). Within that range, 32 lanes is the count whose size comes nearest the planned 50,000 cells: 46,636 cells at 32 lanes, against 39,980 at 16 (`columns16-1 <columns16-1.rst>`_). ``COLUMNS`` is therefore 32, and the throughput limit stays at 3,500 cycles a block. Because the count at 32 is below 50,000, the planned size is corrected to the synthesized count of about 46,600 cells, to which layout adds its clock tree, repair and hold buffers. Nothing was added to the design to reach the planned size.

Slow-corner paths
-----------------

Synthesis times with ideal clocks, wires estimated by fan-out and no buffers on the 42 nets that drive many register pins (FLOW-045), before any repair. Its own layout estimate reports the clock as met::

    Note: [FLOW-040] 46636 cells, 10411 of them registers, area 19489.0; the clock of 943 ps is met with 0 ps to spare

The timing report of the netlist is stricter and shows a WNS of -67.6 ps and a TNS of -8,409 ps at 9665aeb. The worst endpoint of each unit at 403afd1 is below, with the worst slack of 9665aeb for comparison. Cells counts the cells on the path, launching flop included, against a budget of about 18 to 20 levels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (9665aeb)
     - Slack (403afd1)
     - Failing ends
     - TNS
     - Path
     - Cells
   * - ``u_loader``
     - -64.9
     - -44.1
     - 109
     - -2,181
     - ``vertical_fraction_q`` to ``window_row_q``
     - 24
   * - ``u_vector_out``
     - -52.2
     - -51.3
     - 101
     - -2,489
     - ``u_search.subblock_q`` to ``out_q``
     - 26
   * - ``u_search``
     - -51.2
     - -52.6
     - 164
     - -3,442
     - ``template_mode_q`` to ``template_fy_q``
     - 7
   * - ``u_template``
     - -12.0
     - -24.5
     - 3
     - -30
     - ``u_search.state_q`` to ``address_q``
     - 21
   * - ``u_cost``
     - -67.6
     - -17.4
     - 49
     - -291
     - ``group_q`` to ``row_sum_q``
     - 25
   * - ``u_window``
     - -19.4
     - -9.3
     - 4
     - -37
     - ``u_search.template_mode_q`` to ``address_q``
     - 24
   * - ``u_command``
     - 254.7
     - 251.1
     - 0
     - 0
     -
     -

The causes, and the changes that would remove them:

- ``u_loader``: the vertical filter multiplies the 4-bit fraction into all 16 lanes and adds the base and the rounding constant in the cycle that also steers the result into ``window_row_q``. The fraction register drives 49 loads through one buffer. Register the filtered lanes before the row assembly, or copy the fraction register for each group of lanes.
- ``u_vector_out``: the record sums (``mv + offset``, 18 bits, per component) start at the search's subblock register, pass the selection of that subblock's offsets and descriptor, and end in the output skid multiplexer. Register the selected offsets and descriptor fields at the input of the vector output.
- ``u_search``: the path has only 7 cells, but three of its nets drive 78, 38 and 36 loads with no buffer. Layout buffers them, so this path needs no RTL change unless it stays after placement. At 9665aeb the worst path was the cost-table write select from ``subblock_q``, also slowed by nets of 85 and 53 loads.
- ``u_template`` and ``u_window``: the search controller's state and mode registers decode into the template address and into the window address adder in the same cycle. Decode the mode into a registered select one cycle earlier.
- ``u_cost``: ``core`` is shared by the three row sums, so its adder tree ends in a full carry chain before the edge samples are added (about 15 full adders in a row). Write each row sum as one sum of its seven terms, or add the edge pairs in the group stage. At 9665aeb the worst path was the row accumulation from ``op_t2_q`` into ``accumulator_q``, which 403afd1 no longer shows.

The placement of the 9665aeb netlist, with its repair and before the clock tree, already closed most of these paths, which shows that the fan-out terms above are the larger part of the synthesis figures::

    report: setup WNS -6.1 ps, TNS -9.0 ps, hold WNS -7.3 ps before the clock tree
         1     -6.1  u_search     u_search     u_search.u_fit_y.positive_q[2]$_DFFE_PP_/QN -> u_search.u_fit_y.den_q[20]$_DFFE_PP_/D
         3     11.4  u_loader     u_loader     u_loader.vertical_fraction_q[2]$_DFF_P_/QN -> u_loader.window_row_q[328]$_DFFE_PP_/D
         4     11.9  u_cost       u_cost       u_cost.accumulator_q[0][0]$_DFFE_PP_/QN -> u_cost.cost0_q[20]$_DFFE_PP_/D

The frozen design must keep about 25 ps of setup slack for the late kit, so the error-surface denominator, the vertical filter and the cost merge need RTL changes even though the placement nearly meets the clock.

Checks
------

The synthesized netlist was proved equal to the RTL, with ``scan_en`` held at 0, and the netlist of the placed design (scan flops swapped in and stitched, 4,500 tap cells dropped) was proved equal as well. The reference writes x for the arm of no match in selections of ``u_command``, ``u_search`` and ``u_template``. Those arms are never taken, and the proof also holds when the netlist must agree whatever they hold (``golden_x: free``), which the job now uses. The early sign-off run on the synthesized netlist passed every check it ran (lock, sdc, constrained, exceptions) in both modes, with a verdict of SIGNOFF PARTIAL.

Hold is not timed by synthesis, and none of the slacks above counts real wires or the clock tree.
