Mutants 2: the survivors of the 16-lane sign-off
================================================

The first sign-off of the 16-lane unit (``signoff run signoff/dmvr16.toml``, `columns16-2 <columns16-2.rst>`_) drew two survivors that the 32-lane runs had not drawn, besides survivors 5 and 108, which are those of `mutants-1 <mutants-1.rst>`_ (108 was numbered 109 in earlier draws). The mutant check passed, but a survivor needs a better test or a reason why no test can catch it.

Survivor 0, bit 16 of ``accumulator_q[h]`` stuck at 1 (``rtl/dmvr_cost.sv``, line 235)
    In the command's mutated netlist the forced bit sits on the read of ``u_cost.accumulator_q[1]`` that feeds the next row's sum. At 16 lanes the second accumulator carries only the L1 walk of pass 3. A forced bit 16 adds 65,536 to a running sum below 2 to the 16th and 131,072 to one between 2 to the 16th and 2 to the 17th, so the order of the costs never changes and only the error-surface fit can show the mutant, and only where the costs around the walk's center straddle 2 to the 16th. No bench case had template costs that large.

    Two tests were added to the ``config`` case by ``model/gen_cases.py``. Two 32x32 blocks of noisy content run SAD in pass 1 alone, whose costs pass 2 to the 17th at different rows, so that pass 1's fit reaches the record. A 16x16 block has a template lifted 540 above its references, so that the L1 walk's pass-3 costs lie about 2 to the 16th (66,421 at its center). Each content was chosen by running the reference model with the accumulation of the mutant written into it. Copies of ``dmvr_cost.sv`` made outside the repository, with bit 16 forced on the accumulation read, were run on the ``config`` run:

    .. list-table::
       :header-rows: 1

       * - Copy
         - 16 lanes
         - 32 lanes
       * - Both accumulators, old cases
         - BENCH PASS
         - BENCH PASS
       * - Both accumulators, with the noisy pass-1 blocks
         - fails, records 21 to 23 (block 17)
         - fails, records 21 to 23 (block 17)
       * - Second accumulator alone, with all added blocks
         - fails, record 29 (block 19)
         - fails, records 2 and 4 and more

    In the 16-lane sign-off that followed, the command caught survivor 0.

Survivor 21, bit 0 of the constant in ``position + 6'd1`` inverted (``rtl/dmvr_search.sv``, line 177)
    The function ``stepped`` forms a row or column one step up. In the mutated netlist the changed adder takes ``column_center + 16``, which is the column of lane half 1 for a 32-wide row (``op.shift[1]`` and ``op.shift[3]``). At 16 lanes a 32-wide row takes both of its 16-column parts on lane half 0, one cycle each, and the only lane of half 1 that synthesis keeps feeds the mean's segment sums, which are read on sweep rows alone, whose shifts come from ``column_sum`` and not from ``stepped``. The mutant therefore changes no output at 16 lanes, and no test can catch it. At 32 lanes the same adder aligns the right half of every 32-wide candidate. This rests on reading the netlist and the RTL and on two simulations, not on a proof. A copy with the change at every call site of ``stepped`` failed all 11 runs at 16 lanes, and a copy with the change only where lane half 1's shifts are formed passed all 11.
