Checks 2: a stale netlist, the RTL's four-state optimism and the shift-mode timing
==================================================================================

After `checks-1 <checks-1.rst>`_, the scan shift, four-state, equivalence, DRC window and model timing checks were run by hand on spoiled inputs too. Three findings came out. The runs were made on the working build of commit 95aaa19.

Equivalence of an old netlist
    ``make equiv-final`` and ``make equiv-eco`` write the netlist from the routed database and prove it, and they pass the database to make with ``-o`` so that the check starts no layout run. That flag also kept an existing ``layout.v`` that was older than the database, so a database rebuilt after the last check would have left the old netlist to be proved. On this build the netlist had been written after the database, so `equiv-1 <equiv-1.rst>`_ stands. Both targets now remove the written netlist before they run, and ``make equiv-eco`` wrote it again from ``7_eco.odb`` and proved it equivalent.

The RTL's four-state run misses missing resets
    56 copies of the RTL were made, each with one assignment inside an ``if (reset)`` block replaced by a hold of the register, and each was run through the four-state testbench as ``make xcheck`` runs it. 29 passed. For the search state register ``state_q``, an unknown value takes ``case (state_q)`` into its default branch, which sets the next state to idle, so the simulation clears an unknown that the hardware would keep. The check's self-test removes the reset of ``held_valid_q``, whose unknown reaches ``mv_valid`` directly, so it did not show this.

    ``make xcheck-gates`` now runs the same testbench on the routed netlist, with cell models written from the Liberty functions, in functional mode. ``scan_out`` is not judged there, since in the netlist it is the last register of each chain, whose data need no reset. The routed netlist passes: 2,284 edges checked, 3 records, 0 failures. Its self-test, ``make xcheck-gates-broken``, synthesizes the copy without the reset of ``state_q``, which the RTL run passes, and must fail::

        xcheck:   edge 10: mv_valid is x
        xcheck:   edge 11: mv_valid is x
        xcheck:   edge 12: ref_ready is x
        xcheck_gates: the netlist without the reset fails, as it must

    The 29 copies that the RTL run passed were synthesized and run at gate level too. Four more fail there: ``done_pointer_q`` (command decoder), ``done_bank_q`` (loader), ``state_q`` (search controller) and ``load_valid_q`` (template path). 25 still pass: ``pending_valid_q``; the window's ``enable_q`` and ``write_q``; the cost engine's ``op_d_q``, ``op_m_q``, ``op_t1_q``, ``op_t2_q``, ``op_c_q``, ``cost_valid_q`` and ``cost_op_q``; the error-surface fit's ``phase_q``, ``done_q`` and ``fraction_q``; the search controller's ``op_a_q``, ``op_r_q``, ``op_s_q``, ``active_q``, ``rotate_q``, ``best_known_q``, ``cost_known_q``, ``issue_q``, ``issue_sum_q`` and ``column_q``; and the template path's ``enable_q`` and ``write_q``. A cell model of a Liberty function never gives a known output that some value of its unknown inputs would change, so a pass at gate level means that the control outputs and records of this case are the same for every power-up value of that register. For these 25, the reset is therefore not needed in this case, which starts its transfers on the first edge after reset. ``make xcheck-gates`` now runs the netlist a second time with the streams idle for 32 edges after reset (``+idle=32``), so that a register that only holds its value while no transfer comes would be seen; the routed netlist passes that run too (2,313 edges, 3 records, 0 failures). On the 56 copies the idle runs gave the same counts, 29 passes at RTL and the same 25 at gate level. The command decoder's ``pending_valid_q``, for example, is read only with a second command word, which always follows the first word that sets it. Neither run can show that these resets are needed in another sequence.

Shift-mode model timing
    ``make model-timing`` holds the scan flops' SE pins at 1 in the netlist view for shift mode. That removes no path, because the scan flop's setup and hold checks on D carry no condition on SE, so each port's setup slack in shift mode is its functional slack plus 9,057 ps and its hold slack is the same. The shift-mode comparison thus adds only the period. ``doc/integration.rst`` and `model-4 <model-4.rst>`_ now say so, in place of reading it as a separate confirmation.

A caller missed
    The first ``make checks`` after `checks-1 <checks-1.rst>`_ failed at ``make check-targets``, which runs the clock check on its own figures and did not yet pass the new ``--sdc`` and ``--period`` options. Its self-test still reported the spoiled clock skew as caught, because the clock check failed on its arguments. ``tests/check_targets.py`` now passes both options, and its self-test counts a spoil as caught only after the reports as they are have passed.

Found sound
    One slow netlist session of the model timing, repeated with every path end listed, gave 1,042 slacks equal to ``make model-timing``'s table, with no pin having more than one path end. The harness parasitics of all 523 port nets, in the main harness and in the eleven of ``make model-timing-drivers``, join every node to its net, sum to each net's total, and name the block pins of the netlist. A copy of the routed netlist with the SE pins of all 40 clock gates tied to 0 fails the scan shift run on 14 of 16 chains. ``tests/equiv/break_netlist.py`` changes exactly one line, and its copy is found not equivalent. ``tests/drc_windows.py`` reproduces sign-off's 83 of 414 windows; the 15-draw count could not be repeated, since the draws' folders are not in this build. ``tests/drc_tiles.py`` was read but not run.
