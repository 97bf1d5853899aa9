Columns 16, run 1: the unit at 16 lanes
=======================================

The RTL at commit 5860a76 builds at ``COLUMNS`` = 16 as well as at 32. At 16 the cost engine has one lane half of 16 lanes, and the search controller takes ``COLUMNS`` from the top to schedule its sweeps for it. Every change is switched on ``COLUMNS == 16``, inside the existing processes or in a generate block of its own in ``dmvr_search``, so the 32-lane logic elaborates as before. The lane-count assertion in ``dmvr_cost`` accepts 16 and 32 and names any other count that it refuses. The window storage, the loader, the template path, the interfaces, the stages and the 4-cycle search loop are unchanged.

At 16 lanes a row that needs 32 lanes takes two cycles. That covers every row of a 32-wide candidate, which takes columns 0 to 15 and then 16 to 31, and every mean sweep row of a 32-wide walk, which takes the 18-column segment sums at column offsets 0 and 16. Each 8- or 16-wide bilateral sweep takes one candidate. In pass 3 a sweep pairs the L0 and L1 walks when the subblock has a left part, taking each top row twice, L0 and then L1, and each 4-wide left row once, with L0 in lanes 0 to 7 and L1 in lanes 8 to 15. Without a left part the L0 walk's candidates of a round go first. A first version at commit 5981dc5 took every pass-3 candidate in a sweep of its own and measured 3,825 cycles a block, above the bench's 3,500, so the left rows were packed. The specification gives the schedule and its cycle budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 16 lanes
   * - ``block_cycles``, bench workload
     - 2,530
     - 3,473
   * - Budget and limit (specification)
     - 2,870 against 3,500
     - 3,864 against 6,550
   * - Cells at synthesis
     - 46,295
     - 39,980
   * - Cells of ``u_cost``
     - 12,045
     - 9,377
   * - Cells of ``u_window``
     - 13,205
     - 9,677
   * - Cells of ``u_search``
     - 5,743
     - 5,746
   * - Setup WNS and TNS at synthesis (ps)
     - -71.8 and -5,529
     - -14.5 and -559

The window storage is smaller at 16 lanes because the segment sums read only the first lane of each shifter's upper half, so synthesis removes the other 16 lanes of both upper halves. At 16 lanes the worst synthesis path runs from ``u_search.bank_q`` to ``u_search.pass_q`` through nets of 112, 145 and 99 loads without buffers (2 endpoints). At 32 lanes the worst is the vector output's ready path (95 endpoints), which layout repaired. Neither path passes through the 16-lane schedule.

You can repeat every figure with the commands below. ``make bench`` passed 11 of 11 runs at 32 lanes, and ``make bench-16`` passed 11 of 11 at 16, both ``block_cycles`` and ``late_block_cycles`` at 3,473. The bench holds both counts to its built-in 3,500. ``make bench-16 BENCH_16_COLUMNS=24`` failed all 11 runs in their first cycle with "Assertion failed in dmvr_tb.dut.u_cost: COLUMNS = 24 is not built, only 16 and 32 lanes are". ``make synth`` at the default of 32 lanes wrote a netlist that ``cmp`` finds byte-identical to the signed ``build/synth/dmvr.v``. The 16-lane count comes from ``make synth SYNTH_DIR=build/synth16 RTL_FILES="..."``, with the design's files and ``build/bench16/dmvr.sv`` in place of ``rtl/dmvr.sv``. ``make xcheck`` passed on the same 16-lane files with ``XCHECK_DIR=build/xcheck16``. Three faults were put into copies of the 16-lane logic outside the repository, and each was run on the workload, shapes, avail and random runs. With L1's lanes of a left row taken from L0, or the L1 walk's mean taken from L0's slot, all four runs failed. With the second half of a 32-wide row taken at offset 0, the workload run passed and the other three failed.

No layout, equivalence check or sign-off was run at 16 lanes, and the bench does not hold the 16-lane limit of 6,550, only its own 3,500. The 32-lane layout was not rebuilt, because its synthesized netlist is unchanged.
