DMVR unit specification
=======================

The decoder-side motion vector refinement unit refines both motion vectors of a bi-predicted block of up to 32x32 luma samples and sends one refined record for each 16x16 subblock. It is one flat hardened block, ``dmvr``, on ASAP7, with one clock, ``clk``, at 943 ps (1.06 GHz). Nine single-port SRAM macros hold the interpolated search windows and the neighbor templates. The SoC carries eight copies, two per decode pipe. The ports, command words, sample streams and records are in the interface document (``doc/interface.rst``); this document gives the function, the structure and the physical plan.

Data flow
---------

A block command arrives on the command port. The window loader takes each reference's integer samples from the reference port, interpolates them bilinearly at the initial fractional vector and writes the window, L0 first, into the free bank of the window storage. The template path takes the block's reconstructed neighbors into the free half of the template macro. When the window is complete and the previous block's search has ended, the search controller walks passes 1 and 2 on it; pass 3 waits, if it must, for the block's template. Meanwhile the loader fills the other bank with the next block. Every search cycle reads one row of L0 and one of L1, aligns each to the candidate, and the cost engine reduces up to ``COLUMNS`` lane differences into the candidate's cost. Records leave on the vector port in command order.

Function
--------

Window
^^^^^^

For a W x H block the window of each reference is (W+16) x (H+16) interpolated samples, with the block at offset (10, 10). That leaves 6 samples of search range on each side and, above and left of that, the 4 template rows and columns. A 32x32 block uses the whole 48x48 window.

Let ``I(x, y)`` be the integer samples of one reference as they arrive (interface, Reference beats) and ``fx = mv_x & 15``, ``fy = mv_y & 15`` the fraction of that reference's initial vector. The interpolated sample is computed horizontally first, with no rounding between the two steps::

    h(x, y) = (16 - fx) * I(x, y) + fx * I(x+1, y)
    P(x, y) = ((16 - fy) * h(x, y) + fy * h(x, y+1) + 128) >> 8

for x in 0..W+15 and y in 0..H+15. The result fits in 10 bits.

Costs
^^^^^

A cost compares two sets of N samples, ``A`` and ``B``, where N is a power of two. SAD is ``sum |A - B|``. Mean-removed SAD first takes the rounded mean difference and then removes it::

    m = (sum A - sum B + N/2) >>> log2(N)
    cost = sum |A - B - m|

The shift is arithmetic, so ``m`` rounds half up. Costs are at most 21 bits wide.

A bilateral candidate ``d = (dx, dy)`` for a region at offset ``(ox, oy)`` of size ``w x h`` inside the block compares L0 at ``+d`` with L1 at ``-d``::

    A(x, y) = P0(10 + ox + dx + x, 10 + oy + dy + y)
    B(x, y) = P1(10 + ox - dx + x, 10 + oy - dy + y)

A template candidate ``d`` of reference ``r`` compares the template part with that reference. The top part of a subblock at ``(ox, oy)`` of width ``w`` is the 4 x w template samples ``T_top(i, ox + x)`` against ``Pr(10 + ox + dx + x, 6 + dy + i)``; the left part of height ``h`` is ``T_left(oy + y, j)`` against ``Pr(6 + dx + j, 10 + oy + dy + y)``, with i, j in 0..3. ``T`` takes the place of ``A``. With mean-removed SAD each part takes its own mean, with N = 4w and N = 4h, and the candidate's cost is the sum of its parts' costs.

Passes
^^^^^^

Offsets are integers relative to the initial vectors and must lie within ±6 in each component; a candidate outside that range is never evaluated. Each pass starts from the result of the previous enabled pass, or from offset 0 when none is enabled, and its result replaces the previous one.

.. list-table::
   :header-rows: 1

   * - Pass
     - Region
     - Cost
     - Start
   * - 1
     - The whole block
     - Bilateral
     - 0
   * - 2
     - Each subblock, ``min(W,16) x min(H,16)``, in raster order
     - Bilateral
     - Pass 1's integer offset
   * - 3
     - Each subblock that has a template part, L0 and L1 walked separately
     - Template
     - L0 from the previous integer offset ``d``, L1 from ``-d``

A subblock has a top part when it lies in the block's top row of subblocks and ``top_available`` is set, and a left part when it lies in the left column and ``left_available`` is set. A subblock with neither part keeps its previous result, and its record's pass-3 bit is clear.

Every pass is a walk. The first round evaluates the center and its four cross neighbors. After each round the cheapest neighbor is found, with ties taken in the order left (-1, 0), right (+1, 0), up (0, -1), down (0, +1), and the center moves to it only when its cost is strictly lower than the center's. A walk ends when the center does not move. When a move is the pass's ``cap``-th, one more round evaluates the new center's missing neighbors and the walk then ends without another comparison. With a cap of 0 the walk evaluates the first round and never moves. Every other round evaluates the neighbors of the new center that have no cost yet, which are three in a straight walk. A pass at its cap evaluates at most ``5 + 3 * cap`` candidates: 17 in pass 1 and 11 in passes 2 and 3.

The cheapest neighbor is taken over all four neighbors of the center that have a cost, including one evaluated in an earlier round. Costs belong to one walk: pass 2 evaluates its start again, and the L0 and L1 walks of pass 3 share nothing.

In pass 3 the L0 and L1 walks run side by side in the same rounds, each with its own center, costs and cap. A round is held while either walk continues; a walk that has ended evaluates nothing.

Error-surface fit
^^^^^^^^^^^^^^^^^

Each walk ends with a fit of each axis around its final center ``c``. With ``E_c`` the center's cost and ``E_n``, ``E_p`` the costs of its neighbors at -1 and +1 on that axis, the axis is fitted only when both neighbors lie within ±6 and ``E_c`` is strictly below both. The fraction, in 1/16 sample, is then::

    num = E_n - E_p
    den = E_n + E_p - 2 * E_c
    frac = sign(num) * floor((16 * |num| + den) / (2 * den))

which is ``8 * num / den`` rounded half away from zero, saturated to ±8. Otherwise the axis's fraction is 0. Because ``E_c`` is below both neighbors, ``|num| < den`` and the saturation never acts; it is kept as a guard.

Records
^^^^^^^

The record of a subblock carries the last pass that gave it a result. With ``c`` its integer offset and ``f`` its fraction (both per component), the vectors are::

    bilateral pass:  mv0' = mv0 + 16 * c + f      mv1' = mv1 - 16 * c - f
    pass 3:          mv0' = mv0 + 16 * c0 + f0    mv1' = mv1 + 16 * c1 + f1
    no pass:         mv0' = mv0                   mv1' = mv1

taken modulo 2^18. The record of a subblock is sent once its last enabled pass has finished, so with pass 3 enabled the records follow pass 3's subblocks in raster order.

The Python model ``model/dmvr_model.py`` computes all of this bit-exactly and is the reference for the testbench.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Command decoder
     - ``dmvr_command``
     - Input skid register, word decode, configuration registers, descriptor queue of two blocks
   * - Window loader
     - ``dmvr_loader``
     - 16-lane horizontal and vertical bilinear filter, one interpolated row buffer, assembly of 48-sample window rows
   * - Window storage
     - ``dmvr_window``, ``dmvr_window_ram``
     - Eight window macros, bank select, two row-alignment shifters whose halves shift apart
   * - Cost engine
     - ``dmvr_cost``
     - ``COLUMNS`` lanes of difference, mean removal and absolute value, the adder tree, per-reference segment sums, accumulators
   * - Search controller
     - ``dmvr_search``, ``dmvr_error_surface``
     - Pass and round sequencing, cost table, compare, clip, address generation, the fit with its divider
   * - Template path
     - ``dmvr_template``, ``dmvr_template_ram``
     - Template macro, neighbor write path, top-template register buffer, left-template stream
   * - Vector output
     - ``dmvr_vector_out``
     - A holding register for the record as it arrives, the vector sums and the output register
   * - Top
     - ``dmvr``
     - Reset tree, clock gates (``dmvr_clock_gate``), scan ports

``COLUMNS`` is the top's parameter, 32 by default, and the unit is simulated at 16 and at 32 lanes. Above 32 a 32-wide candidate would fill only half the lanes, because each reference gives one row a cycle, so the plan's range is 16 to 32. At 32 lanes the cost engine has two lane halves of 16 lanes, and at 16 it has one. The search controller takes ``COLUMNS`` from the top and schedules its sweeps for the halves that exist (Pipeline and cycle budget). An assertion in ``dmvr_cost`` fails in simulation at any other count, because no other schedule is built. Within that range 32 lanes comes nearest the planned 50,000 cells: the first synthesis gave 46,636 cells at 32 lanes (``runs/synth-1.rst``) and 39,980 at 16, of which 9,377 are in the cost engine (``runs/columns16-1.rst``). The design is therefore built and laid out at 32 lanes, and the planned size is corrected to the synthesized count (46,295 cells at freeze). The 16-lane build is simulated only (``make bench-16``), as the test of the lane range.

The two queue entries and the two window banks are the same thing: block k uses entry and bank ``k mod 2``, and template bank ``k mod 2``. An entry is freed when the search has handed the block's last record to the vector output. Until then the loader cannot write its bank and the template path cannot write its template bank.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Contents
     - Organisation
   * - 8
     - ``fakeram7_64x256``
     - L0 and L1, banks A and B, samples 0-23 (lo) and 24-47 (hi) of each row
     - Word = half a row, 24 x 10 bits in bits 239:0, bits 255:240 unused; address = window row 0-47
   * - 1
     - ``fakeram7_128x64``
     - Template, banks 0 and 1 at addresses 0-63 and 64-127
     - Word = 4 samples in bits 39:0, bits 63:40 unused; per bank 32 words of top template (row ``i``, columns ``4k..4k+3`` at ``8i+k``), then 32 words of left template (row ``y`` at ``32+y``)

Banks A and B are separate macros, so the loader writes one bank while the search reads the other. The search reads four window macros each cycle, 960 bits. The kit ships no behavioural model of either master, so the project's own models are in ``views/``. They write the whole word and return the old word on a read in the same cycle. Read data is used only in the cycle after a read.

Pipeline and cycle budget
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Address and enables registered at the macro inputs
   * - R
     - Macro read, bank select, read data registered
   * - S
     - Row-alignment shift
   * - D
     - Lane differences, segment sums begin
   * - M
     - Mean removal and absolute values
   * - T1, T2
     - Adder trees and row accumulation
   * - C
     - Candidate cost registered after its last row

The segment sums for the mean are taken from two 17-lane halves of each shifter, 34 columns aligned one column left of the round's center, which covers the three horizontal offsets that a round's candidates use with far fewer cells than sums over the unaligned 48-sample row. At 32 lanes two horizontal candidates of an 8- or 16-wide bilateral round share a sweep, one in each lane half. In pass 3 the L0 and L1 walks share the lanes, with 4 rows of top template and then h rows of left template per candidate. After a turn, a neighbor that was costed in an earlier round is evaluated again rather than looked up; its cost is the same, so only the cycle count changes.

At 16 lanes a row that needs 32 lanes takes two cycles. A row of a 32-wide candidate takes columns 0 to 15 and then 16 to 31 into one accumulator. A mean sweep row of a 32-wide walk takes two 18-column sums, at column offsets 0 and 16, whose totals are the three 34-column sums. Mean sweep rows of narrower walks take one cycle, as at 32 lanes, because 18 columns cover them. Each 8- or 16-wide bilateral sweep takes one candidate. In pass 3 a sweep pairs the L0 and L1 walks only when the subblock has a left part. Each top row then takes L0 and then L1, and each 4-wide left row carries L0 in lanes 0 to 7 and L1 in lanes 8 to 15, with one accumulator for each walk. Without a left part a round evaluates the L0 walk's candidates first and then the L1 walk's. The window storage, the loader, the template path, the stages and the 4-cycle search loop are the same at both counts. At 16 lanes the segment sums read only the first lane of each shifter's upper half, and synthesis removes the other 16.

The search loop runs from stage C of a round's last candidate to the next round's first row leaving the macro in stage R: compare, move and next address, address register, read. It is at most 4 cycles. An assertion in ``dmvr_search`` holds it in every round that no reset cuts short, and the project's loop check runs the testbench with it.

The cycle budget of a 32x32 block, all passes at their caps and mean-removed SAD throughout, is below for both lane counts. A round costs its sum sweep, its SAD sweeps, 3 cycles for the mean and about 12 cycles of pipeline and loop latency.

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
     - 32 lanes
     - 16 lanes
   * - 1
     - 17 candidates of 32 rows, 5 rounds, a sum sweep of up to 34 rows each
     - 840
     - 1,554
   * - 2
     - 4 subblocks, 11 candidates of 16 rows, 3 rounds, horizontal pairs in one sweep at 32 lanes
     - 1,160
     - 1,352
   * - 3
     - Top-left (20 cycles a candidate at 32 lanes, 24 at 16), top-right (4 and 8) and bottom-left (16 at both) subblocks, 11 candidates and 3 rounds each
     - 810
     - 898
   * - Fits and bank swap
     -
     - 60
     - 60
   * - Total
     -
     - 2,870
     - 3,864
   * - Limit
     -
     - 3,500
     - 6,550

At 16 lanes every row and every mean sweep row of pass 1 takes two cycles, which adds 544 and 170 cycles. Pass 2 adds a sweep of 16 rows for each horizontal pair, at most three a subblock, or 192 cycles. Pass 3 takes the 4 top rows twice for each candidate pair of the top-left and top-right subblocks, which adds 88 cycles. The 3 cycles for the mean and the latency of each round stay the same.

The testbench prints ``FIGURE block_cycles N``, the mean interval between the last records of consecutive 32x32 blocks in a sustained run at the slowest configuration (all passes, caps 4, 2 and 2, mean-removed SAD in all three passes, content that drives every pass to its cap). The limit is 3,500 cycles at 32 lanes, and it scales with 1/``COLUMNS`` apart from the fixed round latency. Of the budget's 2,870 cycles, 450 are fixed, 15 in each of the 26 rounds and 60 for the fits and the bank swap. Holding those and doubling the other 3,050 cycles of the limit gives 6,550 cycles at 16 lanes. The testbench holds both lane counts to its built-in 3,500. ``make bench`` measures 2,530 cycles at 32 lanes, and ``make bench-16`` measures 3,473 at 16 lanes.

At the slow corner a stage has 943 ps less 28 ps of uncertainty and the 5% derate. The macro's 218 ps clock-to-output carries a further 10% because its model is typical only, so stage R holds only the bank select and the wire to the read register. Inputs and outputs are registered at the edge.

Clocks, reset and modes
-----------------------

There is one clock and no crossing. ``rst_n`` is synchronous and active low. The top registers it once and sends it through one more register in each unit, so every unit leaves reset in the same cycle. The ready outputs and ``mv_valid`` are also cleared straight from ``rst_n``, so they fall in the cycle after it is first sampled low (interface, Reset).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
   * - ``func``
     - ``clk``, 943 ps, uncertainty 28 ps setup and 8 ps hold
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk``, 10 ns
     - ``scan_en`` = 1

Every flop is a scan flop, ASAP7 ``SDFHx*``, stitched by location after a first global placement into 16 chains with no lockup latch. Clock gates are the kit's ICG behind ``dmvr_clock_gate``, with the test enable on ``scan_en``. The loader, the template path and the cost-engine lane halves are gated. Because the reset is synchronous, every gate is enabled while its unit is in reset, and control and handshake registers stay on the free-running clock. The macros are clocked about 50 ps ahead of the registers around them, which covers their 50 ps input hold and lengthens the read stage.

Floorplan
---------

The die is a rectangle of 1.25:1 with the long edge on the west, sized so that the synthesized cells and macros fill 52% of the core. With about 7,700 um2 of cells and 12,810 um2 of macros the core is about 178 x 222 um. The synthesized area fixes the outline at RTL freeze.

.. code-block:: text

    west edge                                                       east
    +---------------------------------------------------------------+
    | mv_  vector out  |  L0A lo (MY)   |  L0 shifter |  L0A hi (R0)  |
    | cmd_ command     |  L0B lo (R180) |             |  L0B hi (MX)  |
    | clk  rst_n       |                | cost engine |               |
    | ref_ loader      |  L1A lo (MY)   | controller  |  L1A hi (R0)  |
    | nbr_ template    |  L1B lo (R180) | L1 shifter  |  L1B hi (MX)  |
    | scan_ macro      |                |             |               |
    +---------------------------------------------------------------+
      about 60 um         33 um           about 50 um     33 um

The macro pins are all on one edge, on M4, so the window macros stand in two columns of four that face a north-south spine. The west column is mirrored so that its pins face east, and the east column faces west. Within each column the A and B macros of one reference are flipped vertically against each other, so that their read-data pins meet and the bank select sits at the junction. L0 is in the north half and L1 in the south half, so each shifter is level with its reference's read pins and the lanes meet at the cost engine in the middle. The search controller sits beside the cost engine because it closes the 4-cycle loop to the macro addresses.

Over a macro only M5 to M7 are free, and of these only M6 runs east-west, with 731 tracks per macro height (46.8 um at a 64 nm pitch). The loader's write bus crosses the west column on M6, once for each reference's pair of macros, at the height of their write-data pins. That bus is 480 bits (two halves of 240) shared by banks A and B, against 1,462 tracks over the pair, so it takes a third of them. The template data and the control signals pass through the gap between the L0 and L1 pairs, where every layer is free. The template macro stands near the ``nbr_*`` pins with its pins facing east. The pin edge gets a placement keep-out of 5.292 um, as deep as 256 tracks shared between M3 and M5, for the fan-out of the 256 read pins. The floorplan, macro placement, pins and grid are scripts that find objects by query and compute positions from the die.

The pins follow the inter-prediction block's east edge, north to south: ``mv_*``, ``cmd_*``, ``clk``, ``rst_n``, ``ref_*``, ``nbr_*``, ``scan_*``. They alternate between M4 and M6.

Power
-----

The cells are LVT, with SLVT on the paths that need it, at most 28% of cells. The grid has M1 and M2 rails, M5 straps over the rows and over the macros to reach their M4 supply pins, narrow M6 and M7 straps at a 10.8 um pitch, and an M8 and M9 mesh that the decoder top feeds. M8 runs at 10.8 um, half the M9 pitch, so that no M5 strap is more than 5.4 um from an M8 strap, and each via stack steps up one layer at a time. A single stack from M5 to M8 would need M6 and M7 landing pads that break the M6 width and V7 enclosure rules. Signals stay on M1 to M7. The static drop is at most 3% per rail at the workload's power, with 2.5 mW for each window macro and 1.2 mW for the template macro added to the power that the macros' Liberty gives (about 2.9 mW for a macro clocked every cycle). Both additions are estimates. The drop is computed from feed points that model the top's connections over the block, and the integration notes state them.

Late kit release
----------------

The frozen design uses the installed kit without anticipating the release, and keeps about 25 ps of setup slack at the slow corner for the 10% capacitance increase on M2 to M7. The flow reads the kit through one set of variables, so that the ECO can point it at the late kit's copies.

The ECO on the late kit replaces any banned cell, repairs setup and hold at the late kit's extraction, and repairs hold once more with the coupling capacitance bounded: times 2 for late timing and times 0 for early timing, so that each hold check sees its data path and launch clock with no coupling and its capture clock with twice the coupling, whatever the neighbours' timing. Ends under 3 ps in that bound are padded with buffers. It resizes and adds cells only, placed around the locked cells of the signed layout, and leaves pins, outline, macros and clock tree as they are. The layout that is handed off is the ECO's.
