DRC 5: sign-off's drc check drawn fourteen more times on the ECO's layout
=========================================================================

The ECO's whole sign-off run (`eco-6 <eco-6.rst>`_, repeated in `rebuild-6 <rebuild-6.rst>`_) checks 83 of the 414 windows of the ECO's layout, the one handed off. `drc-4 <drc-4.rst>`_ found every window clean by the project's own check; this record draws sign-off's own drc check on more windows of that layout, as `drc-2 <drc-2.rst>`_ did on the signed layout, so that sign-off's verdict reaches more of it.

What was run
    ``make drc-draws-eco`` (``tests/checks.mk``, commit e582175) runs ``signoff run signoff/dmvr_eco.toml --only drc --seed N`` for each seed, each into ``build/signoff/eco_drc_seedN``, on the build of `rebuild-6 <rebuild-6.rst>`_. Seed 2 ran alone with 8 threads (15 minutes); seeds 3 to 10 ran two at a time with 7 threads each (``THREAD_COUNT=7``), 15 to 17 minutes a draw. A first start of seeds 11 and 12 was stopped after 12 minutes for lack of time and its folders removed; ``make drc-windows-eco DRC_SEEDS="2 3 4 5 6 7 8 9 10"`` then counted the windows of the ECO's whole run and the nine draws with ``tests/drc_windows.py`` (892 s), whose method and self-test are those of `drc-2 <drc-2.rst>`_. On the same build, at commit 5e7f14c, seeds 11 to 15 were then drawn in two runs side by side with 7 threads each, ``make drc-draws-eco DRC_SEEDS="11 13 15" THREAD_COUNT=7`` and ``make drc-draws-eco DRC_SEEDS="12 14" THREAD_COUNT=7`` (1,090 to 1,186 s a draw by each draw's report, 59 minutes in all), and ``make drc-windows-eco`` counted the whole run and all fourteen draws (28 minutes).

Result of the first count, seeds 2 to 10 (``make drc-windows-eco DRC_SEEDS="2 3 4 5 6 7 8 9 10"``)::

    drc_windows: dmvr_eco: drc pass, 83 of 414 windows, 83 not seen before, smallest share 0.54
    drc_windows: eco_drc_seed2: drc pass, 83 of 414 windows, 52 not seen before, smallest share 0.52
    drc_windows: eco_drc_seed3: drc pass, 83 of 414 windows, 24 not seen before, smallest share 0.51
    drc_windows: eco_drc_seed4: drc pass, 83 of 414 windows, 19 not seen before, smallest share 0.54
    drc_windows: eco_drc_seed5: drc pass, 83 of 414 windows, 17 not seen before, smallest share 0.52
    drc_windows: eco_drc_seed6: drc pass, 83 of 414 windows, 12 not seen before, smallest share 0.54
    drc_windows: eco_drc_seed7: drc pass, 83 of 414 windows, 11 not seen before, smallest share 0.58
    drc_windows: eco_drc_seed8: drc pass, 83 of 414 windows, 9 not seen before, smallest share 0.52
    drc_windows: eco_drc_seed9: drc pass, 83 of 414 windows, 8 not seen before, smallest share 0.53
    drc_windows: eco_drc_seed10: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.54
    drc_windows: 238 of 414 windows covered by 10 draws

Result of the second count, seeds 2 to 15 (``make drc-windows-eco``); the first eleven lines equal those above and are left out::

    drc_windows: eco_drc_seed11: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.71
    drc_windows: eco_drc_seed12: drc pass, 83 of 414 windows, 5 not seen before, smallest share 0.55
    drc_windows: eco_drc_seed13: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.55
    drc_windows: eco_drc_seed14: drc pass, 83 of 414 windows, 2 not seen before, smallest share 0.54
    drc_windows: eco_drc_seed15: drc pass, 83 of 414 windows, 8 not seen before, smallest share 0.52
    drc_windows: die 179.01 x 222.75 um, 18 x 23 windows of 9.945 x 9.685 um
    drc_windows: row 22 ....#.......#..##.
    drc_windows: row 21 ##.#...........#..
    drc_windows: row 20 ##.#####.....##...
    drc_windows: row 19 ######...#####..#.
    drc_windows: row 18 ######...######...
    drc_windows: row 17 #######...#####...
    drc_windows: row 16 #.####..#########.
    drc_windows: row 15 ######...####.#...
    drc_windows: row 14 #######..######...
    drc_windows: row 13 #######..######...
    drc_windows: row 12 ################.#
    drc_windows: row 11 #################.
    drc_windows: row 10 ################..
    drc_windows: row  9 #######.######...#
    drc_windows: row  8 #######..######.##
    drc_windows: row  7 .#####..######....
    drc_windows: row  6 #######..######...
    drc_windows: row  5 #.#.###..#######.#
    drc_windows: row  4 #...#.#..######..#
    drc_windows: row  3 #......######...#.
    drc_windows: row  2 #.###.#..##.####..
    drc_windows: row  1 ....#.......#.....
    drc_windows: row  0 #.#..#....#.##..##
    drc_windows: 259 of 414 windows covered by 15 draws

Reading
    Every draw passed with no violation, so 259 of the 414 windows (63%) of the ECO's layout, the one handed off, are clean by sign-off's own drc check, against 83 in its whole run. The same fifteen draws covered 259 windows on the signed layout in `drc-2 <drc-2.rst>`_, and the map of covered windows above equals that record's map row for row, so the two layouts are checked by sign-off on the same windows. Per draw, the counts of new windows are equal but for seeds 4 and 5 (19 and 17 here, 18 and 18 there), whose sums are the same (36), which fits one window's being drawn first by seed 4 here and by seed 5 there; the per-draw window sets of the signed layout are not kept, so this was not compared window by window. The script places a clip on the window that holds most of its small shapes, so the ECO's cells may have moved a clip near a window's edge; this was not traced further. The other 155 windows, mostly over the two macro columns, in the east columns, in the bottom two rows and in parts of the top rows, are judged only by the project's own check of `drc-4 <drc-4.rst>`_, which found all 414 clean; that is not sign-off's verdict. More seeds would add a few windows each (2 to 8 each for seeds 10 to 15) and are not run.
