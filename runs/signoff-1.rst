Sign-off 1: first whole run on the routed design
================================================

The first whole sign-off run was made on commit dc140b5, rebuilt from a clean checkout by ``make route`` and then ``make signoff``. The layout reached a filled, routed database and a GDS with 45,910 synthesized cells and 56,541 placed cells. The run took 23 minutes and ended in SIGNOFF FAIL with 24 checks passed.

What passed
-----------

Every function, logic and timing check passed: bench, coverage (99.8% of lines and branches), mutants (30 of 30 overall, 19 of 20 in control logic), gate simulation on both netlists from random starts and from all ones, equivalence, the rtl comparison, crossings, setup and hold in both modes at SS, TT and FF, clocks, sdc, constrained and exceptions. Placement, macros, grid, routing, power and LVS passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +36.1 ps
   * - Hold slack, func, FF
     - +10.6 ps
   * - Clock insertion, SS / skew
     - 262 ps / 16.2 ps
   * - Power (workload, TT)
     - 66.3 mW, 48.2 mW of it in the macros (estimate: typical-only macro views plus the specification's figures)
   * - Utilization
     - 56.9%
   * - ``block_cycles``
     - 2,519

What failed
-----------

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": mv_data[0], mv_data[1]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[36], cmd_data[37], cmd_data[38], cmd_data[39]
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 49 ports meet logic with no buffer or pad between: cmd_data[0], cmd_data[10], ...
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 5.5431 % (at most 3), 38.8 mV at u_window.u_l1b_hi.u_macro (160.049, 26.568)
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 369 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
            fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The record check failed too, because no ``runs/signoff.csv`` had been recorded yet.

Causes and fixes
----------------

- Structure: the six bits are reserved by the interface (record bits 1:0, command bits 39:36). They are listed under ``[[allow]]`` with that reason.
- Electrical: the ports were left unbuffered where the input or output register sat close to the pin. Detailed placement now buffers every switching port.
- DRC: the grid joined the M5 straps to the 1.6 um M8 straps through stacked vias, whose M6 pads are 1.536 um tall against a maximum of 0.64 um. The grid is redesigned with its own M6 and M7 straps (runs/pdn-1.rst).
- IR drop: the average VDD node sat at 0.680 V of 0.700 V, so most of the drop is spread over the mesh between feed points that stood for one point per bump. The grid and the feed model are reworked in the same record.
