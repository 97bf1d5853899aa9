Mutants 4: survivor 108 from an arbitrary power-up state through the reset
==========================================================================

`mutants-3 <mutants-3.rst>`_ proved survivor 108 (the template unit's full flag not set for a block without neighbor beats) from a start with every register at zero, and left open the start from an arbitrary power-up state followed by a reset: there the search controller's walk registers can part between the two designs, and no proof showed that the units they drive ignore them. ``tools/mutant_proof_reset.py`` (``make mutant-proof-top-reset``) now takes the whole block in one proof.

What is proved
    Both tops, ``dmvr`` and a copy whose template unit is the mutant, are built at 32 lanes side by side and flattened. Every register starts free and the same in both; a phase monitor in the wrapper, the one register with an init value, holds ``rst_n`` low in the first cycle, and ``rst_n`` is free after, so a second reset may come at any cycle. The nine SRAM pairs share one read value each, and the two tops must drive the same chip enable always, the same write enable and address while enabled, and the same write data while writing, as the macro model reads them (``views/fakeram7_64x256.v``). The 40 clock gate pairs pass an edge when the RTL top's gate sees ENA or SE high, and both tops must drive the same ENA, SE and clock into each pair. The invariant holds the outputs equal and 355 register pairs equal; 65 registers (2,621 bits) are designated, each with the condition under which the pair may differ, and 21 claims hold beside them. Each register held equal is read in the mutant top from the RTL top, and its next value must be the same in both.

    Result of the proof (the script of commit 1fa3948, which differs from the one that ran only in its text and in a check that the search's state codes are those the claims name)::

        mutant_proof_reset: mutant: 355 register pairs merged, 2621 register bits under conditions, 9 SRAM pairs and 40 clock gate pairs cut
        mutant_proof_reset: mutant: proved, induction length 1, 2306 s

The designated registers
    The template unit's full flags (any difference before settled, after it only gold set and mutant clear on a valid entry without beats) and loaded flag, its load flag and counter in the cycle of the unit reset, the counter while no load runs and each load pipe stage while its valid bit is low; the search state and ``pass3_active_q`` where the two designs part in the cycle of the unit reset (pass state against template wait); the walk registers while no walk has started since the reset and no row is in flight; the direction of each walk's last move while ``rotate_q`` is clear; each row stage from the search's stage A to the cost register while its valid bit is low in both; the stage data behind them while the stage that reads them holds no row that uses them (aligned rows and template lanes at stage D, lane differences and means at stage M, absolute values at T1 and partial sums at T2 of a cost row of their half; groups and edge pairs at M and row sums at T1 of a mean sweep row); and the macro addresses while the macro is not enabled.

The claims
    Once settled: the reset register in phase 1 and every unit reset in phase 2; a state code inside the enum and the issue flags decoded from the state (the RTL's own assertion ``issue_decode``); the invariants of part wait (record flag, bank on the oldest entry, block held in the queue, and in the template wait state a block with a template and a valid oldest entry with beats, with the command decoder's legal heights); the template unit's oldest bank on the queue's; between walks (idle, pass, template wait, fit and record states) no row issued or in flight and no cost arriving; a valid cost register that holds the last row of a candidate; and, while the last row of a round is at any stage, every stage before it empty and the search waiting without issuing.

How the invariant was found
    Each run that did not close gave a trace of the induction step, and each trace was read before the next run. The first runs failed on the cost engine's row stages and aligned rows, which take the search's payload while its valid bit is low; then on stage data that a row of the other half or a sum row leaves behind; then on states that the induction step may start from but no run reaches (a cost arriving in the template wait state, a state code outside the enum, a full flag of the wrong bank), which the claims above remove. One trace came from the model rather than the design: with each clock gate cut to a free enable shared by both tops, a gated register could skip the edge on which its stage loads it, so the gates now open on their own enable. An induction of length 3 without the claims gave no answer in 30 minutes.

Self-tests
    Both must end in a counterexample, and both did, with the script of commit 709a25d, each in the induction step of length 1::

        mutant_proof_reset: strict: not closed (induction step fails up to length 1), 236 s
        mutant_proof_reset: strict:   failure_conditions set: u_search.op_a_q
        mutant_proof_reset: self-test, walk registers equal once settled: refuted in the induction step, as it must be
        mutant_proof_reset: early: not closed (induction step fails up to length 1), 462 s
        mutant_proof_reset: early:   failure_conditions set: u_template.full_q
        mutant_proof_reset: self-test, full flag set at every block start: refuted in the induction step, as it must be

    The first holds the walk registers equal once settled; the second is the copy that sets the full flag at every block start, whose outputs differ (`mutants-3 <mutants-3.rst>`_ caught it from the start at zero). A failure in the induction step shows only that the proof does not close on that input, not a trace from the start. Traces from the start were tried first, with a base case of up to eight cycles on both whole tops: after 47 minutes each had reached three cycles, and they were stopped. That the walk registers do part from the start is shown on the search controller alone by the self-test ``read-reset-walk`` of `mutants-3 <mutants-3.rst>`_.

    ``make mutant-proof-top-reset`` runs the proof and both self-tests in turn (about 50 minutes on one thread each). The three results above come from separate runs of the script. The whole target, run on commit 2b104c3, passed in 3,171 seconds::

        mutant_proof_reset: mutant: proved, induction length 1, 2407 s
        mutant_proof_reset: self-test, walk registers equal once settled: refuted in the induction step, as it must be
        mutant_proof_reset: self-test, full flag set at every block start: refuted in the induction step, as it must be
        mutant_proof_reset: PASS  survivor 108 changes no output of dmvr from a free start through the reset (3171 s)

    Run again on commit 81a4317 (the same RTL and script) on the machine of `rebuild-2 <rebuild-2.rst>`_, the whole target passed in 1,276 seconds, with the proof at induction length 1 in 960 seconds and both self-tests refuted in the induction step::

        mutant_proof_reset: PASS  survivor 108 changes no output of dmvr from a free start through the reset (1275 s)

A third self-test
    Neither self-test above shows that the start itself can be reached: constraints at the start that contradicted each other would let every base case pass. A third self-test, added at commit 112e467, is a copy of the template unit whose ``nbr_ready`` register takes the inverse of its next value. Only its base case is run, for two steps, and it must end in a counterexample from the start. It did, in the first cycle, on the register pair that drives ``nbr_ready``. The whole target then passed on commit 112e467 in 1,375 seconds on the machine of `rebuild-2 <rebuild-2.rst>`_::

        mutant_proof_reset: mutant: proved, induction length 1, 998 s
        mutant_proof_reset: ready: not closed (counterexample from the start), 16 s
        mutant_proof_reset: ready:   failure_state set: nbr_ready
        mutant_proof_reset: self-test, walk registers equal once settled: refuted in the induction step, as it must be
        mutant_proof_reset: self-test, full flag set at every block start: refuted in the induction step, as it must be
        mutant_proof_reset: self-test, nbr_ready register inverted, base case alone: refuted from the start, as it must be
        mutant_proof_reset: PASS  survivor 108 changes no output of dmvr from a free start through the reset (1375 s)

    The third self-test is found through the register pairs, which are compared one cycle before the outputs. It shows that the base case is not empty. It does not show that the first two self-tests' differences would be found from the start, which stays unshown for lack of time: a base case of three cycles took 47 minutes.

    On commit d95c285, on the new machine of `rebuild-6 <rebuild-6.rst>`_ and beside that build, the whole target passed again with the same three self-test verdicts, in 3,415 s (the proof's own line gives 3,412 s).

What stays assumed
    The two tops start from the same state; a clock gate passes or blocks whole clock edges as its latched enable says; an SRAM's output follows from its pin history and equal start contents, as the behavioural model has it. The proof is of the RTL, not of the netlist.
