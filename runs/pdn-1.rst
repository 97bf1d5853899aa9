Power grid 1: M6 and M7 straps and a denser M8
==============================================

Sign-off 1 failed the static drop on VDD (5.54%, 38.8 mV, at ``u_window.u_l1b_hi``) and the rule deck at the grid's vias (369 M6.W.2 and 46 V7.M7.EN.1 markers). Both came from the same part of the grid. The core straps jumped from M5 straight to M8, so every crossing was a stack of three vias whose M6 and M7 landing pads were as tall as the 1.6 um M8 strap. Those pads broke the M6 width rule and the V7 enclosure rule. The same stacks were the only path down from the mesh, and with M8 at a 21.6 um pitch, current reached the lower window macros along long runs of 0.12 um M5.

Fix
---

The grid now steps up one layer at a time. M6 straps of 0.288 um and M7 straps of 0.544 um run at a 10.8 um pitch, and M8 moves from 21.6 to 10.8 um, half the M9 pitch. Each pair of layers has its own connection, with the cut pitch that the deck needs from M6 up (0.078 um from M6 to M8, 0.114 um from M8 to M9). The macro grids join their M5 straps to the core's M6. M6 stays narrow and sparse because the loader's write bus crosses the west macros on it (specification, Floorplan), so the straps take about 3% of its tracks. The feed points in the integration notes were left as they were, one point a bump.

Results
-------

The layout was rebuilt by ``make route`` at commit 23c4307 and checked with ``signoff run --only ir``. The DRC figure was first seen with ``--only drc`` on the same grid in a work tree of its own, and the whole run ``signoff-2`` repeats it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - This grid
   * - Static drop, worst rail
     - 5.54% (38.8 mV)
     - 2.03% (14.2 mV)
   * - M6.W.2 markers
     - 369
     - 0
   * - V7.M7.EN.1 markers
     - 46
     - 0

The drop rests on the macros' typical-only Liberty power and on the specification's 2.5 mW and 1.2 mW additions, so it is an estimate. A second feed model was tried in the same way: five points along each M9 strap under a 16 um bump pad in place of one point at its centre. It gave 1.30% (9.1 mV). The single point was kept, since it is the more severe of the two and the top's bump pads are not yet drawn.
