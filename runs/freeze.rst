RTL freeze
==========

The RTL is frozen at commit 2473f7d. From here on an RTL change needs a reason from a report, a review or a failing test, and a change asked for as an ECO goes into a patch under ``eco/``.

The frozen RTL was synthesized by ``make synth`` at the slow corner, aiming at 95% of the period, and floorplanned by ``make layout`` with the 52% rule at 1.25:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 46,295, of which 7.3% SLVT
   * - Synthesized cell area
     - 7,022.2 um2
   * - Macro area
     - 12,810.0 um2 by the LEF outlines (12,483.3 um2 by Liberty)
   * - Core
     - 174.690 x 218.430 um, 809 rows, utilization 51.97% at the floorplan
   * - Die
     - 179.010 x 222.750 um (the core plus 2.16 um on the west and east and 2.16 um on the south and north)
   * - Aspect ratio (height over width)
     - 1.2504 for the core
   * - ``COLUMNS``
     - 32, the supported lane count nearest the planned 50,000 cells (runs/synth-1.rst, Lane count); the planned size is corrected to the synthesized count

The die is the outline that the block's users see: the pins sit on its west edge, and its LEF abstract and GDS have this size.

Margin for the late kit
-----------------------

The routed design of the frozen RTL (``make route``, the flow's own final report with the extracted parasitics of each corner) has these slacks:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, SS
     - +32.9 ps
     - ``rst_n`` to the neighbor port's ready register, an input path with the 470 ps budget
   * - Setup, SS, register to register
     - +47.3 ps
     - ``u_cost.op_t2_q`` to ``u_cost.mean_difference_q``
   * - Hold, FF
     - +7.9 ps
     -

The plan keeps about 25 ps of the setup slack for the 10% capacitance rise on M2 to M7. The worst path leaves 7.9 ps beyond that; register-to-register paths leave 22 ps. The 25 ps reserve is an estimate, which the ECO run measures.

Changes after the freeze
------------------------

Two RTL changes followed the freeze, each with a reason from a failing test or the specification, and neither changes the 32-lane netlist. ``make synth`` at the default of 32 lanes writes a netlist byte-identical to the frozen one, so the signed layout and the ECO's layout stand as built, and no layout stage ran again because of either change.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - The 16-lane schedule (merge 294f898). Every change is switched on ``COLUMNS == 16``.
     - The specification's lane range of 16 to 32, which the frozen RTL built at 32 only
     - `columns16-1 <columns16-1.rst>`_
   * - The search-loop assertion in ``dmvr_search`` asks that no reset was sampled at the three edges it looks back over. Assertions are not synthesized.
     - The bench run ``reset_sweep`` failed on it: a reset of one to three edges that met a round end fired the assertion on correct hardware
     - `reset-1 <reset-1.rst>`_
