ECO 4: the late kit sign-off with the new bench cases
=====================================================

``signoff run signoff/dmvr_eco.toml --record`` on commit f9c2bae, with the bench cases of `signoff-5 <signoff-5.rst>`_. The late kit, the ECO and its layout were not rebuilt, because their inputs did not change, so the ECO's layout is that of `eco-2 <eco-2.rst>`_. The run passed 28 checks and ended SIGNOFF OPEN on the ``frozen`` check alone, with the same stop as before ("frozen.start is the final layout itself"), which stays listed as a fault of the command (``signoff/pending``). Every figure written to ``runs/signoff.csv`` equals that of eco-2 and eco-3.

Excerpt of the report::

    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    figures: power_mw=66.477 setup_slack_ns=0.07839 hold_slack_ns=0.0121
    SIGNOFF OPEN dmvr_eco (not signed off): 28 passed; open: frozen

``make eco-check`` passed on the same build, with the timing views' check (232 of 232 clock arcs in order).
