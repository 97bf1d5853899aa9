ECO 3: the late kit sign-off with the 16-lane schedule in the RTL
=================================================================

``signoff run signoff/dmvr_eco.toml --record`` on commit 808315e, whose RTL is that of `signoff-4 <signoff-4.rst>`_. The late kit, the ECO and its layout were not rebuilt, because their inputs did not change, so the ECO's layout is that of `eco-2 <eco-2.rst>`_. The run passed 28 checks and ended SIGNOFF OPEN on the ``frozen`` check alone, with the same stop as before ("frozen.start is the final layout itself"), which stays listed as a fault of the command (``signoff/pending``). Every figure written to ``runs/signoff.csv`` equals that of eco-2.

Excerpt of the report::

    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  frozen       0 of 1 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.07839 ns; hold 0.0121 ns (FF)
    PASS  ir           2 of 2 items passed
            drop/VDD 2.0333 % (at most 3); drop/VSS 1.7974 % (at most 3)
    PASS  drc          3 of 3 items passed
    figures: power_mw=66.477 setup_slack_ns=0.07839 hold_slack_ns=0.0121
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen

``make eco-check`` passed on the same build, with the new check of the timing views (232 of 232 clock arcs in order at slow, typical and fast, no driving cell in the views' constraints, and both self-tests failing as they must).
