Mutants 3: survivors 108 and 21 proved
======================================

Survivors 108 (32 lanes) and 21 (16 lanes) rested on reading the RTL and netlists (`mutants-1 <mutants-1.rst>`_, `mutants-2 <mutants-2.rst>`_). Both are now proved to change no output of ``dmvr`` by temporal induction, and ``make mutant-proof`` runs both proofs beside that of survivor 5. The target is part of ``make checks`` and of the test command. With the scripts of commit e605c75 it passed in 4 minutes 56 seconds, on one thread for each proof::

    mutant_proof: PASS  survivor 5 changes no output of dmvr_error_surface
    mutant_proof_template: pair: proved, induction length 1, 1 s
    mutant_proof_template: wait: proved, induction length 1, 2 s
    mutant_proof_template: read: proved, induction length 1, 33 s
    mutant_proof_template: PASS  survivor 108 changes no output of dmvr (107 s)
    mutant_proof_lanes: mutant: 415 register pairs merged, 251 register bits under conditions, 9 SRAM pairs and 39 clock gate pairs cut, 12 conditions
    mutant_proof_lanes: mutant: proved, induction length 1, 56 s
    mutant_proof_lanes: PASS  survivor 21 changes no output of dmvr at 16 lanes

Survivor 108, the template's full flag not set for a block without beats
    The mutant copy drops the line that sets ``full_q`` in the zero-beat branch of ``rtl/dmvr_template.sv``, which is the one change that bit 108 of the command's mutant select makes in its netlist. The proof has three parts. The first runs the template unit against the mutant copy, with one command decoder feeding both. It shows that every output and register is equal, except that ``full_q``, ``loaded_q`` and ``template_ready`` may be set in the RTL and clear in the mutant while the oldest queue entry is valid and has no beats (``template_full`` is not read by the top). The second shows that whenever the search controller waits for a template, the oldest queue entry is valid and has beats. The third shows that the search controller equals a copy that reads ``template_ready`` in that wait state alone. The links between the parts (which unit drives and reads each net, and the three unit resets loaded from one register) are read from ``rtl/dmvr.sv`` by the script, which fails if they change.

Survivor 21, a column step constant at 16 lanes
    Tracing the command's mutated netlist shows that the changed adder forms ``op.shift[1]`` alone, for walk 0 of a merged row. `mutants-2 <mutants-2.rst>`_ named ``op.shift[3]`` too, which is wrong, because walk 1's adder is not changed. The mutant copy changes that call site alone. Both tops are built at 16 lanes side by side and flattened. The invariant holds every register pair equal, except shift[1] of the row operations down the pipeline, the lanes of half 1 of the aligned row, and the edge pair and row sum behind them, which need only be equal on a mean sweep row. Each register of the mutant top that the invariant holds equal is read from the RTL top, and its next value must be the same in both.

.. list-table::
   :header-rows: 1

   * - Run that must not close
     - Result
   * - 108: a copy that sets the full flag at every block start
     - counterexample at step 7 (pair)
   * - 108: a search copy that reads ``template_ready`` in the pass state
     - counterexample at step 6 (read)
   * - 108: the claim that the wait state is never entered
     - counterexample at step 10
   * - 21: the mutant held to plain equality everywhere
     - fails at ``u_search.op_a_q`` alone
   * - 21: the constant changed at every call site of ``stepped``
     - induction step fails at ``u_window.address_q``

The last self-test fails in the induction step, not by a trace from the start state, so it shows only that the proof does not close on that copy. The same copy failed every bench run at 16 lanes (`mutants-2 <mutants-2.rst>`_), so it does change the outputs.

Both proofs cut the clock gates and the SRAMs. Each pair reads one shared free value, and the proof shows that both designs drive the same pins into them in every cycle. What stays assumed is that a clock gate passes or blocks whole clock edges and that an SRAM's output follows from its pin history and equal start contents.

The base case of every part above starts from all registers at zero. For survivor 21 the induction step holds from any state in which the pairs are equal, so the result extends to any start state that both designs share, but that step of the argument was not run through the tool.

For survivor 108, ``make mutant-proof-reset`` runs three more parts from a free start, equal in both copies, with ``rst_n`` low in the first cycle and free after, and a phase monitor as the one register given an init value. It passed on commit 22b3eba in 413 seconds. All three parts hold. Before the reset reaches the units, the template pair differs only in its full flags (and then its loaded flag and load counter), with ``nbr_ready``, the lanes and the macro pins equal. Once the unit resets have been taken, the invariants of the search controller and the command decoder hold, and the two search controllers are equal except in the registers written at the start of a walk. Four more self-tests must fail and do::

    mutant_proof_template: self-test, reset scope, full flag set at every block start: caught
    mutant_proof_template: self-test, reset scope, the pair equal before the reset: refuted
    mutant_proof_template: self-test, reset scope, wait invariants while the unit reset is high: refuted
    mutant_proof_template: self-test, reset scope, walk registers equal once settled: refuted

The last of these is a real trace, not an artefact. If the search controller sits in its template wait state when ``rst_n`` falls, the two designs can see different ``template_ready`` in the cycle before the unit reset arrives, so one starts a walk and the other does not. The walk registers have no reset, so they can differ until the next walk starts, and with them ``op_s`` while its valid bit is low, ``mean_shift`` and the row addresses while they are not read. No proof shows that the cost engine, the window or the template lanes under a second reset ignore them. Survivor 108 is therefore proved from a start at zero, and not from an arbitrary power-up state followed by a reset. That case stays open.

`mutants-4 <mutants-4.rst>`_ takes this case on the whole block and proves it.
