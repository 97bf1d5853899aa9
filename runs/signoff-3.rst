Sign-off 3: the frozen design again, at the hand-off commit
===========================================================

``signoff run signoff/dmvr.toml --record`` on a fresh build of commit f59a080 (``make route``; RTL frozen at 2473f7d, constraints and flow as in `signoff-2 <signoff-2.rst>`_). It repeats signoff-2: the layout databases of this build are byte for byte those of a second checkout (`eco-2 <eco-2.rst>`_), and the recorded figures in ``runs/signoff.csv`` did not change.

Excerpt of the report::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            99.817 % of lines (at least 90), 99.528 % of branches (at least 90)
    PASS  mutants      2 of 2 items passed
            29 of 30 caught (4 others proved equivalent); 19 of 20 caught
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 109 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.029 % (at most 3); drop/VSS 1.7956 % (at most 3)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    figures: power_mw=66.26 setup_slack_ns=0.081267 hold_slack_ns=0.012139
    SIGNOFF PASS dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two surviving mutants are traced in `mutants-1 <mutants-1.rst>`_. Power and IR drop rest on typical-only macro power and are estimates.
