Release 1: the release bars on the signed design
================================================

``signoff run signoff/dmvr.toml --release`` on commit fdf734b, on the build of `signoff-5 <signoff-5.rst>`_ (commit f9c2bae), whose RTL, layout and bench cases the commits since have not changed. A release run allows no open item, and it also ran the ``record`` check, which held its figures to those of ``runs/signoff.csv``. It passed 30 checks (the 29 of signoff-5 and ``record``) and ended in SIGNOFF PASS, with every figure equal to signoff-5's. It was not recorded with ``--record``, since its figures are those already recorded.

Excerpt of the report::

    PASS  size         2 of 2 items passed
            note: the design has 46168 of the 100000 cells planned
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            lines 99.817 % (at least 90), 1092 of 1094 covered
            branches 99.541 % (at least 90), 434 of 436 covered
    PASS  mutants      2 of 2 items passed
            29 of 30 caught (4 others proved equivalent); 19 of 20 caught
            note: survivor 5 (all): rtl/dmvr_error_surface.sv:75: u_search.u_fit_y.fit_q inverted
            note: survivor 108 (control): rtl/dmvr_template.sv:121: 'block_beats == 5'd0' stuck at 0
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1006 of 34184 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            drop/VDD 2.029 % (at most 3); drop/VSS 1.7956 % (at most 3)
    PASS  faults       2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_block_cycles=2530 synth_cells=46295 power_mw=66.26 setup_slack_ns=0.081267 hold_slack_ns=0.012139
    SIGNOFF PASS dmvr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What the release run does not add: its layout rules ran on the same 83 of 414 windows as every other run of the default draw, and the equivalence of the netlist with the RTL still rests on random cycles for 1,006 compare points, as in every run before. Power and IR drop rest on typical-only macro power and are estimates. The late kit ECO was not run with ``--release``, since its ``frozen`` check stays open (``signoff/pending``) and a release run allows nothing open.
