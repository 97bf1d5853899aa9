Sign-off 4: the signed design with the 16-lane schedule in its RTL
==================================================================

``signoff run signoff/dmvr.toml --record`` on commit 294f898, which merges the 16-lane schedule (`columns16-1 <columns16-1.rst>`_) into the RTL. At the default of 32 lanes synthesis wrote a netlist byte-identical to the frozen one, so ``make route`` rebuilt no layout stage and the layout is that of `signoff-3 <signoff-3.rst>`_. The run judges the new RTL against that layout: ``rtl`` and ``equiv`` compare the final netlist with the changed sources, and the bench, coverage and mutants run on them. Every figure written to ``runs/signoff.csv`` equals that of signoff-3.

Excerpt of the report::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            note: 54 points in constant functions, or in code that constants switch off, are not counted
            lines 99.817 % (at least 90), 1092 of 1094 covered
            branches 99.541 % (at least 90), 434 of 436 covered
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            29 of 30 caught (4 others proved equivalent); 19 of 20 caught
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 108 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.029 % (at most 3); drop/VSS 1.7956 % (at most 3)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: power_mw=66.26 setup_slack_ns=0.081267 hold_slack_ns=0.012139
    SIGNOFF PASS dmvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The code switched on for 16 lanes is not elaborated at 32, so the coverage check leaves it out, as its note says. The control survivor is the mutant numbered 109 in earlier draws; the draw numbers it 108 now, with the same place and change. It is traced in `mutants-1 <mutants-1.rst>`_. Power and IR drop rest on typical-only macro power and are estimates.
