Placement run 2: full RTL
=========================

This run took the RTL at commit 3312ee4 through synthesis (``make synth``, 46,193 cells and 7,001 um2 of cells) and the layout stages to detailed placement, in a build folder of its own so that later RTL edits could not change it under the run. The whole of ``make layout`` took 55 s on 8 threads.

.. image:: place-2.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (stand-in)
     - Run 2
   * - Core
     - 176.47 x 220.59 um
     - 174.58 x 218.16 um
   * - Utilization at the floorplan
     - 51.99%
     - 52.02%
   * - Cells after scan and repair
     - 51,678
     - 48,689, 8,186 um2, SLVT 7.5%
   * - Utilization after placement
     - 55.3%
     - 55.1%
   * - Scan chains
     - 16 of 708 or 709
     - 16 of 664 or 665
   * - Setup WNS / TNS before the clock tree
     - -37.2 / -194.7 ps
     - +22.4 / 0.0 ps
   * - Die over 100% of routing capacity
     - 3%
     - 1.4%
   * - Tightest place
     - 119% at (75.2, 175.6)
     - 117% at (91.2, 87.8)

The worst setup paths all stay inside their units (``u_vector_out`` +22.4 ps, ``u_cost`` +25.5 ps, ``u_search`` +28.5 ps), apart from the window lanes into the cost engine (+29.0 ps). The loop from the cost engine through the search controller to the window addresses has slack in hand (+50.9 ps into the controller, +99.4 ps to the address registers). Hold reads -7.3 ps, with ideal clocks and before any hold repair. Global routing on M1 to M7 ended without overflow.

Where the logic went
--------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - West region
     - Spine
     - Gap and columns
   * - ``u_window``
     - 1,968
     - 148
     - 1,781
     - 39
   * - ``u_cost``
     - 1,871
     - 605
     - 849
     - 417
   * - ``u_loader``
     - 1,787
     - 1,787
     - 0
     - 0
   * - ``u_search``
     - 927
     - 920
     - 5
     - 2
   * - ``u_template``
     - 788
     - 145
     - 475
     - 167

The read registers and shifters fill the spine between the read-pin junctions. The cost engine spreads from the spine through the gap into the west region, and the search controller sits in the north of the west region beside the command decoder, instead of in the spine as the floorplan plan shows. The paths between them have slack, so they were left where the placer put them.

Watch points
------------

The tightest place is over the top of L1A lo, just south of the gap. The loader's write data reaches its registers in the gap across the west column on M6 there: 103 wires cross the column in the 10 um band below the gap, against 156 M6 tracks, of which the M8 strap vias take about 15%. Over the L0 pair the crossing stays under 80 wires. With signals held to M2 to M7, which the platform uses, 3% of the die is over 100% and the tightest place (116%) moves into the keep-out at the L1 read-pin junction of the east column. Neither needed a change to the floorplan, and no setting was changed for this run.

Checks
------

The floorplan check passed with its self-test, and ``signoff run --early`` on the placed DEF passed lock, taps, exceptions, constraints and SDC. The netlist of the placed database was proven equal to the RTL of the same commit (30 s). A proof against RTL that had changed since synthesis ended inconclusive after 17 minutes, so the netlist and the RTL of ``make eqcheck`` must come from the same commit.

Unchecked
---------

Clock tree, hold repair, routing, IR drop and the rule deck on the grid's vias were outside this run.
