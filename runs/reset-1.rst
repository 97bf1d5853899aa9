Reset 1: short resets against the search-loop assertion
========================================================

The search-loop assertion in ``dmvr_search`` fired on correct hardware after a reset of one to three edges. Its old form was ``$past(loop_start, 3) |-> op_r_q.valid``, disabled while the unit's reset is high at the checking edge. ``rst_n`` reaches the search controller two edges after it is sampled low, and a reset sampled at any of the three edges after a round end cancels that round and clears the stage registers. The check three edges after the round end then looked back past the reset and found ``op_r_q.valid`` low at the first edge out of reset. A reset of four edges or more always covers the checking edge, so the bench's earlier reset runs never showed it. With assertions off, every record and transfer after such a reset is right.

The fix is in commit 8688dc3. The antecedent now also asks that the reset was not sampled at any of the three edges it spans (``$past(reset, 1)`` to ``$past(reset, 3)`` equal to 0). A loop one cycle longer is still caught, because that fault does not depend on a reset. The other four RTL assertions check at the edge that they sample, or look back one edge at a signal that the same reset clears, so none of them has this fault.

The bench run ``reset_sweep`` shows the fault. It runs three cases from ``model/gen_cases.py`` (``sweep_pass1`` to ``sweep_pass3``), each a configuration packet with one pass alone and one 16x8 block whose walks run to their cap in three rounds. Each block first runs to its end with its records checked, which measures the search from the last reference beat to the last record. Then ``rst_n`` is held low for 1, 2 and 3 edges, starting at every edge of that search in turn. Each reset is checked for its edges and for the first command word in the third cycle after it, and the last case runs to its end with its records checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 16 lanes
   * - Search from the last reference beat, passes 1, 2, 3 (cycles)
     - 128, 127, 133
     - 136, 135, 177
   * - Resets swept
     - 1,164
     - 1,344
   * - Resets that fire the old assertion
     - 36, 12 in each pass
     - 36, 12 in each pass
   * - Run time on the mended RTL
     - 4.2 s (12 runs in 7.5 s)
     - 3.0 s (12 runs in 6.8 s)

On the old RTL the run stops at the first of them, in pass 1 with a reset of one edge (``make bench`` on 5a090ab's RTL with the new bench and cases)::

    cycle 306: sweep_pass1: rst_n low for 1 cycles from each edge 1 to 128 after the last reference beat
    [8158000] %Error: dmvr_search.sv:1002: Assertion failed in dmvr_tb.dut.u_search: 'assert' failed.
    bench: 11 passed, 1 failed

At 16 lanes it stops at ``[9739000]`` in the same place. The 36 resets were found with a copy of the bench, outside the repository, that raises the simulator's error limit. For each loop between rounds, a reset of one edge fires it from three starting edges, one of two edges from two, and one of three edges from one. Those are exactly the starts at which every edge of the unit's reset falls within the three edges that the check looks back over.

After the fix, ``make bench`` and ``make bench-16`` pass 12 of 12 runs, and sign-off's lock, design, bench, coverage and mutants checks pass (29 of 30 and 19 of 20 mutants caught, with survivors 5 and 108 as before). ``make synth`` writes a netlist that ``cmp`` finds byte-identical to the one from 5a090ab's RTL (sha1 406dda33), so the signed layout and the ECO's layout stand (`release-3 <release-3.rst>`_).

Not shown
    The bench passes or fails on the simulator stopping at a failed assertion, which it does at the default error limit. With that limit raised, the old RTL ends with BENCH PASS and exit 0, and ``make bench`` reads only the exit code and the last line, so it would pass. Sign-off's bench check fails a run on any failed assertion. Each restart sends the same block again, so a record left over from a cancelled block would match the model; only the record count would show it. The configuration packet is sent again after every reset, so the return of the configuration to its reset values is checked only by the ``reset`` run.
