DRC 1: more windows of the signed layout
========================================

Each whole sign-off run checks the layout rules on 83 of the die's 414 windows. To look at more of the die, ``signoff run signoff/dmvr.toml --only drc --seed N`` was run on the signed layout of the `signoff-3 <signoff-3.rst>`_ build (commit f59a080) for eight more draws, N = 2 to 9, each into its own folder.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
     - Stock markers, not judged
   * - default (signoff-3)
     - 83 of 414
     - 0
     - 80,988
   * - seed 2
     - 83 of 414
     - 0
     - 80,390
   * - seed 3
     - 83 of 414
     - 0
     - 81,358
   * - seed 4
     - 83 of 414
     - 0
     - 79,343
   * - seed 5
     - 83 of 414
     - 0
     - 79,485
   * - seed 6
     - 83 of 414
     - 0
     - 81,241
   * - seed 7
     - 83 of 414
     - 0
     - 79,472
   * - seed 8
     - 83 of 414
     - 0
     - 81,272
   * - seed 9
     - 83 of 414
     - 0
     - 78,285

Every draw passed. The stock markers lie in the 13 rules that the kit's own blocks also break, which the check does not judge. The draws may share windows, and how many distinct windows the nine draws covered was not counted, so the whole die is still not known to be clean. The ECO's layout is the same file, so these draws hold for it too.
