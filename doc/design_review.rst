Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through the requirements and the plan. A second set of cases, read from the plan and the requirements without running anything, followed. Each row below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. The run names are those of the testbench (``+test=NAME``) and of runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Passes 2 and 3 both started from pass 1's result and their offsets were added. A 32x32 block with a true offset of (+5, 0) gives pass 1 = +4, pass 2 = +1, pass 3 = +1, and a record of +6, a full sample off.
     - high
     - Each pass starts from the previous enabled pass's integer result and replaces it. Pass 3 runs per subblock on the template part that borders it.
     - ``review`` (the (+5, 0) block), ``workload``
   * - R2
     - The mean sum sweep took its sums from the 32 aligned lanes, which cannot see the 34 columns that a round's horizontal neighbors need, and pass 1 was budgeted at too few rounds.
     - medium
     - Segment sums come from the full 48-sample row before alignment, at three offsets. Pass 1 recounted.
     - ``review`` (L0 with a horizontal ramp), ``workload`` figure
   * - R3
     - Raising ``COLUMNS`` above 32 to reach 50,000 cells leaves half the lanes idle on 32-wide candidates, and the cycle target scaled with 1/``COLUMNS`` is then missed.
     - medium
     - The datapath supports 16 to 32 lanes, and both counts are simulated. 32 lanes is the count nearest 50,000 cells, and the planned size is corrected to the synthesized count; no logic is added.
     - First synthesis (runs/synth-1.rst, Lane count), ``make bench-16`` (runs/columns16-1.rst)
   * - R4
     - The throughput run used SAD in pass 3, though mean-removed SAD is legal there, and a template of 4(W+H) samples (96 for 8x16) has no power-of-two mean.
     - medium
     - The workload uses mean-removed SAD in all passes. The template mean is taken per part (top, left), each a power-of-two count.
     - ``workload``, ``review`` (8x16 and 16x8 with mean-removed SAD in pass 3)
   * - R5
     - A walk that moves in its last round is fitted around a center that is not a minimum: a linear ramp (850, 800, 750) gives a zero denominator and a parabola gives a fraction of 32/16.
     - high
     - An axis is fitted only when the center is strictly below both neighbors within ±6; otherwise its fraction is 0. The fraction saturates at ±8/16.
     - ``review`` (ramp, parabola past the cap, flat content), model tests
   * - R6
     - With a synchronous reset, flops behind a clock gate that is off during reset never see a reset edge, so loader counters and template write state stay unknown.
     - high
     - Every gate is enabled while its unit is in reset. Control and handshake registers stay on the free-running clock.
     - Four-state reset simulation of the RTL and of the routed netlist (``make xcheck``, ``make xcheck-gates``), ``reset``, gate-level runs from random starts
   * - R7
     - "Narrower or shorter than 16 is one subblock" made a 32x8 block one record where two 16x8 records are needed.
     - medium
     - Subblocks are ``min(W,16) x min(H,16)``.
     - ``shapes``, ``review`` (32x8)
   * - R8
     - The drop check adds the specification's macro power to the Liberty's own clock power (about 2.9 mW a macro), so it sees about 48 mW of macros, not 21.
     - medium
     - The grid and its feed points are sized for the sum.
     - Sign-off ``ir`` at the first full pass
   * - R9
     - Over a macro only M6 runs east-west (M5 and M7 are vertical), so the write bus and template data cannot cross the west column on "M5 to M7".
     - medium
     - The write bus crosses on M6 once per reference pair at its write-data pins; template data and control pass through the gap between the L0 and L1 pairs. The track budget is in the specification (Floorplan).
     - Global-route congestion at the first placement
   * - S1
     - The block command could not say that the top or left neighbors are missing. A block in the picture's top row would hang the template stream, take the next block's beats, or match invented samples.
     - high
     - The first command word carries ``top_available`` and ``left_available``. An absent part has no beats and no cost, and a subblock with no part keeps its previous vector.
     - ``avail``
   * - S2
     - Passes 1 and 2 waited for a template that depends on the previous block's records, so the reconstruction delay added to every block interval.
     - high
     - Passes 1 and 2 start when the window is complete; only pass 3 waits for the template.
     - ``late_neighbors`` (neighbors held 400 cycles after the previous block's last record)
   * - S3
     - The neighbor stream's packing and beat count were open, though the stream is framed only by count. A block with pass 3 disabled could wait for a template that never comes.
     - high
     - The interface fixes the order, packing and count for every size. A block with no template has no neighbor beats and does not wait.
     - ``avail``, ``shapes``
   * - S4
     - A reset in mid-block left upstream holding the rest of the block's beats, which the unit then took as the next block's.
     - medium
     - The interface states that upstream withdraws every pending beat on reset and starts again with a first command word; a stray second word is discarded.
     - ``reset`` (mid reference, mid neighbor, between command words, with records waiting)

Notes that were checked and need no change: the 48x48 window at offset (10, 10) covers ±6 and the template; the candidate counts (17 and 11) hold; the ports cannot deadlock under the command-first rule; a full vector output stalls the search without losing records. Macro input hold at the fast corner leaves only about 7 ps with the early macro clock, so room for hold buffers at the macro inputs is kept.
