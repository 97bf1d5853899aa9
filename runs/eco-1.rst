ECO 1: late kit release on the signed layout
============================================

The late kit release was applied by ``make late-kit`` to copies of the installed kit. Its script removes the xp33 drive of every function, the half adder and the inverting majority from every Liberty file (for example 13 of 34 cells of the LVT OA library at SS), and raises the capacitance of M2 to M7 by 10% in the layer RC settings and in the extraction rules. ``make eco`` then read the signed layout of commit f786938 at the new kit, timed it, and ran the repair and the incremental route on it.

The ECO had nothing to change. The signed layout holds no banned instance, because the flow's own dont-use list (``*xp*`` among others) kept every xp-drive cell, the half adder and the inverting majority out of the design from its first synthesis. The 10% capacitance rise cost about 9 ps of setup slack at SS, well inside the margin kept at freeze.

::

    eco: 0 banned instances in the signed layout
    eco: before_setup_slack_slow 72.3
    eco: before_hold_slack_fast 11.0
    eco: 0 cells resized, 0 added, 0 removed, 0 moved
    eco: 0 router markers with the fill in place, 0 antenna violations
    check_banned: PASS  build/eco/7_eco.def: 0 banned instances of 143953
    check_banned: self-test with _2486_ as INVxp33_ASAP7_75t_L: caught

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Banned instances, before and after
     - 0 and 0
   * - Instances changed, added, removed
     - 0, 0, 0
   * - Setup slack, func, SS, late kit (sign-off)
     - +78.4 ps
   * - Hold slack, func, FF, late kit (sign-off)
     - +12.1 ps
   * - Outline, pins, macro placement
     - unchanged (same layout)

``signoff run signoff/dmvr_eco.toml`` passed 28 checks, with slack, clocks, electrical, drc, lvs and ir among them, and failed two. Its ``frozen`` check stops with "frozen.start is the final layout itself": with no cell changed, the ECO's layout is the signed one, and the check has nothing to compare. That item stays open as a fault of the command, and ``make eco-check`` (the banned-cell count with its self-test, and the clock tree figures) stands in for it. The ``record`` check failed because this first ECO run was made without ``--record``.
