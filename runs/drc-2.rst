DRC 2: fifteen draws of windows, and how much of the die they cover
===================================================================

Each whole sign-off run checks the layout rules on 83 of the die's 414 windows, and ``--seed N`` draws others. `drc-1 <drc-1.rst>`_ ran eight more draws on the signed layout and did not count how many distinct windows they covered. This record adds six draws and counts them.

What was run
    ``make drc-draws`` runs ``signoff run signoff/dmvr.toml --only drc --seed N`` for each seed of ``DRC_SEEDS`` (2 to 15), each into ``build/signoff/drc_seedN``, on the signed layout ``build/layout/6_final.gds`` (the build of the sign-off record `signoff-5 <signoff-5.rst>`_, unchanged since; the ECO's layout is the same file). Seeds 2 to 9 are the draws of `drc-1 <drc-1.rst>`_ and were not run again; seeds 10 to 15 were run here, with 4 cores each. ``make drc-windows`` then counts the windows with ``tests/drc_windows.py``, on the default draw of the whole run and the fourteen seeded draws.

How the windows are counted
    Each draw leaves one layout clip per checked window. The script reads the die from the clip's boundary, lays the grid of 10 um windows that gives the report's 414 (18 x 23 windows of 9.945 x 9.685 um), and places each clip on the window that holds the centers of most of its small shapes. It fails on a draw whose ``drc`` check did not pass, a clip count that is not the report's 83, a clip that no window holds more than half of, or a draw whose clips do not fall on 83 distinct windows. In every draw the weakest clip had 51% or more of its small shapes in one window. ``make drc-windows-broken`` is its self-test: a copy of one draw in which one clip stands in for another fails with "83 clips fall on 82 distinct windows", as it must. The script judges no layout rule; the rules and their verdicts are sign-off's.

Result (``make drc-windows`` with the script of commit b828048)::

    drc_windows: dmvr: drc pass, 83 of 414 windows, 83 not seen before, smallest share 0.54
    drc_windows: drc_seed2: drc pass, 83 of 414 windows, 52 not seen before, smallest share 0.52
    drc_windows: drc_seed3: drc pass, 83 of 414 windows, 24 not seen before, smallest share 0.51
    drc_windows: drc_seed4: drc pass, 83 of 414 windows, 18 not seen before, smallest share 0.54
    drc_windows: drc_seed5: drc pass, 83 of 414 windows, 18 not seen before, smallest share 0.52
    drc_windows: drc_seed6: drc pass, 83 of 414 windows, 12 not seen before, smallest share 0.54
    drc_windows: drc_seed7: drc pass, 83 of 414 windows, 11 not seen before, smallest share 0.58
    drc_windows: drc_seed8: drc pass, 83 of 414 windows, 9 not seen before, smallest share 0.52
    drc_windows: drc_seed9: drc pass, 83 of 414 windows, 8 not seen before, smallest share 0.53
    drc_windows: drc_seed10: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.54
    drc_windows: drc_seed11: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.71
    drc_windows: drc_seed12: drc pass, 83 of 414 windows, 5 not seen before, smallest share 0.55
    drc_windows: drc_seed13: drc pass, 83 of 414 windows, 3 not seen before, smallest share 0.55
    drc_windows: drc_seed14: drc pass, 83 of 414 windows, 2 not seen before, smallest share 0.54
    drc_windows: drc_seed15: drc pass, 83 of 414 windows, 8 not seen before, smallest share 0.52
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
    Every draw passed with no violation, so 259 of the 414 windows (63%) are known to be clean under sign-off's rules. The draws are not uniform: after the ninth, each draw found 2 to 8 windows not seen before, and the windows over the two macro columns (columns 7 and 8 and the east columns from 15), the bottom two rows and parts of the top rows were drawn rarely or never. More seeds would add a few windows each, so the other 155 windows stay unchecked and the whole die is still not known to be clean. Three more draws (seeds 16 to 18) were started and stopped before they ended; they are not counted.

    A run of the kit's own DRC deck on the whole die was tried as well, and stopped. In the deck's hierarchical mode it had reached only the first fifteen or so of its 258 rules after 30 minutes on one thread; in a flat run with 20 um tiles on 8 threads it stayed for more than three hours on one rule (GATE.AUX.2, which sizes every gate by 1 mm along the vertical axis). Neither gave a result.
