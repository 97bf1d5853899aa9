Sign-off 5: the signed design with the new bench cases
======================================================

``signoff run signoff/dmvr.toml --record`` on commit f9c2bae, whose ``config`` case has the three blocks added for the survivors of the 16-lane sign-off (`mutants-2 <mutants-2.rst>`_). The RTL and the layout are those of `signoff-4 <signoff-4.rst>`_, and ``make route`` rebuilt no stage. The bench, gate simulation, coverage and mutants ran on the new case, and every figure written to ``runs/signoff.csv`` equals that of signoff-4.

Excerpt of the report::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            lines 99.817 % (at least 90), 1092 of 1094 covered
            branches 99.541 % (at least 90), 434 of 436 covered
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            29 of 30 caught (4 others proved equivalent); 19 of 20 caught
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 108 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.029 % (at most 3); drop/VSS 1.7956 % (at most 3)
    PASS  drc          3 of 3 items passed
    figures: power_mw=66.26 setup_slack_ns=0.081267 hold_slack_ns=0.012139
    SIGNOFF PASS dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Before this run, a first start of it was stopped because ``build/synth/dmvr.v`` had been overwritten by a 16-lane synthesis, started by hand with the 16-lane design file but without the 16-lane build folder. ``make synth`` then wrote the 32-lane netlist back, byte-identical to the frozen one, and the run was started again. ``make route-16`` keeps every 16-lane result under ``build/columns16/``. Power and IR drop rest on typical-only macro power and are estimates.
