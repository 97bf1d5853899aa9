Mutants 1: the two survivors
============================

``signoff run signoff/dmvr.toml --only mutants`` on commit 48d21ef drew 30 mutants over all modules and 20 in control logic. The bench caught 29 of the first draw after four proved equivalent were replaced, and 19 of the second; the check passed (bars 26 and 14). Two mutants survived, as in `signoff-2 <signoff-2.rst>`_. Each was traced through the command's mutated netlist (``mutated.v``) and the RTL; neither can change an output, so no test can catch them. The command's own equivalence analysis did not decide either within its time, so both stay counted as survivors. The reasoning below was done by reading. For survivor 5 it is backed by a proof (``make mutant-proof``, below); for survivor 109 it is not.

Survivor 5, ``u_search.u_fit_y.fit_q`` inverted (``rtl/dmvr_error_surface.sv``, line 75)
    In the mutated netlist the register's output is inverted where it is read, and that inverted value also feeds the register's own hold path, since the register loads only in phase 0 of the fit and otherwise keeps its value. The stored value therefore flips in every cycle that it is kept. It is loaded at the end of phase 0 and read only in phase 6 (``fraction_q`` takes a new value only then), five cycles of hold later, so the stored value has flipped an odd number of times and the inverted read returns the original value. A new start reloads it in phase 0 and repeats the count. The fraction, and every record, are therefore unchanged.

    ``make mutant-proof`` writes this mutant as a copy of ``dmvr_error_surface.sv`` (the register loads in phase 0, takes its own inverse in every other cycle, and is read inverted), builds a miter of the unit and the copy, and proves by temporal induction from a start of zeros that ``done`` and ``fraction`` never differ. The proof closed at induction length 8; the proof and its self-test took 37 s together. Its self-test, a copy with the read alone inverted, ends in a counterexample, as it must::

        mutant_proof: mutant: proved (induction length 8)
        mutant_proof: bad: counterexample found
        mutant_proof: self-test, read inverted alone: caught
        mutant_proof: PASS  survivor 5 changes no output of dmvr_error_surface

    To show that the bench does catch a wrong fit enable, a copy of ``dmvr_error_surface.sv`` and ``dmvr_search.sv`` built outside the repository with the read of ``fit_q`` inverted in the y-axis fit only (the hold path left alone) was run on four bench runs: ``workload``, ``review``, ``shapes`` and ``random`` each ended in BENCH FAIL (16, 14, 22 and 29 errors).

Survivor 109, ``block_beats == 5'd0`` stuck at 0 in the logic of ``u_template.full_q`` (``rtl/dmvr_template.sv``, line 121)
    The mutant keeps a bank's full flag low for a block that has no neighbor beats. That flag is read in three places: ``load_begin``, which also needs ``needs_top`` and so a block with top beats; the setting of ``loaded_q``, which feeds only ``template_ready``; and the unit's ``template_full`` output, which the top leaves unconnected. ``template_ready`` is read only by the search controller in its template wait state, which it enters only when the block has a template (pass 3 enabled and a top or left part), and that is exactly the case in which ``block_beats`` is not zero. The end of the block clears the flag and ``loaded_q`` in both designs, so the next block starts from the same state.

    A proof of the whole block was tried later with the equivalence tool, outside the repository: a copy of ``rtl/dmvr_template.sv`` with the line ``full_q[write_pointer_q] <= 1'b1;`` of the zero-beat branch removed (the mutant as the command describes it) was synthesized by the flow's synthesis script, and the tool compared that netlist with the unchanged RTL from a reset (``rst_n`` low for 4 cycles, ``scan_en`` at 0). It gave no answer within its 30-minute budget, both with the registers that no reset sets left free and with them starting equal in both designs ("no relation between the registers was found"). The same job on the unchanged synthesized netlist proved equivalence in about 5 minutes, so the job itself was sound. The survivor therefore still rests on the reasoning above.

Both stay survivors in the sign-off count. Survivor 5 is proved equivalent at the unit's outputs by the project's own proof; survivor 109 rests on the reasoning above alone, because its difference shows at the template unit's outputs and is hidden only by how the search controller uses them, so a proof would need the whole top, which was not attempted.
