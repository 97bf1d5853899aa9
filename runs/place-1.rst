Placement run 1: stand-in netlist
=================================

This was the first complete run of the layout stages from the floorplan to detailed placement. It ran on a stand-in top, before the RTL existed, with the nine macros behind the project's window and template wrappers, the real port list and about 40,000 cells of filler datapath (a loader filter, eight copies of a shifter and cost tree). The stand-in was synthesized outside the repository and is not kept.

.. image:: place-1.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 176.47 x 220.59 um, 51.99% of cells and macros at the floorplan
   * - Cells after scan and repair
     - 51,678, 8,734 um2, 55.3% of the core with the macros
   * - Scan
     - 11,334 flops swapped, 16 chains of 708 or 709
   * - Global placement
     - timing-driven, converged at an overflow of 0.0996
   * - Routing estimate
     - 3% of the die over 100%, tightest 119% at (75.2, 175.6) um

Cause and fix
-------------

The tightest place lies over the west column at the L0 read pins. The eight cost copies of the stand-in each read all 960 bits, and the placer put about half of every copy west of the column, so read data crossed the macros on M5 to M7. The real design reads the window in the spine only, so the floorplan was left as it was, and the M6 crossing over the west column was kept as the point to watch on the real netlist.

The run also settled four things in the scripts before the real netlist came:

.. list-table::
   :header-rows: 1

   * - Seen
     - Change
   * - The grid left the outer rail beside each macro without a via up (PDN-0257)
     - The macro grids keep a halo of 0.54 um, inside the rows' cut of 1.08 um
   * - Rows under the pin-edge keep-out brought rails and M2 to M5 via stacks into the read-pin fan-out
     - The rows under the keep-out are removed, and the window grids' halo spans it, so no core strap stands there
   * - One serpentine over the die left chain ends up to 297 um from the scan pins (mean 176 um)
     - Each chain runs out and back in a band of its own, so both ends lie on the west side (scan_out wires at most 202 um, mean 114 um)
   * - odb refuses to swap a flop for a scan flop with more pins (ODB-0045)
     - A new scan instance takes over the nets and the name of each flop

Unchecked
---------

Timing of the stand-in (setup WNS -37.2 ps in its adder trees) says nothing about the design and was not pursued.
