Checks 1: own checks that passed spoiled inputs
===============================================

The project's own checks were each run by hand on spoiled copies of their inputs, beyond the spoils of their self-tests. Five of them passed copies that they should have failed. None of the figures that the README reports changed, since every check still passes on the build and the spoils did not occur there, but four claims rested on more than the checks held. Each check now fails on the spoil that showed the gap, and its self-test carries that spoil. The runs were made on the working build of commit 95aaa19.

.. list-table::
   :header-rows: 1

   * - Check
     - Gap
     - Fix
   * - ``tests/check_views.py`` (``make check-views``, ``make eco-check``, ``make handoff``)
     - Read only the first value of the early clock-to-output and clock-tree tables, so a fast view with the slow view's setup and hold tables (802 groups), or with its late clock-to-output tables (114 groups), passed
     - Reads every timing group and every table. The corners' templates have different indices, so values are compared at the index points that all three corners share. Every delay must be in corner order (slow above typical above fast) at each such point, and every other table (setup, hold, transitions, pulse width, period) must differ between any two corners
   * - ``tests/check_floorplan.py`` (``make layout-check``, the test command)
     - Checked the stacking order of the west column only, took equal heights as ordered, never checked that macros do not overlap, and checked the template macro's orientation only. The east column with L0A and L1B swapped, one macro placed on another, and the template macro moved into the spine all passed
     - Both columns must stack L0A, L0B, L1A, L1B from north to south without overlap, with the L0-L1 gap in each. No two macros may overlap. The template macro must lie west of the window columns, level with the middle of the ``nbr_*`` pins
   * - ``eco/check_frozen.py`` (``make eco-check``)
     - Counted moved and removed cells without judging them, although it stands in for sign-off's placement rule (no start cell moved or removed), and never compared the DEF units. A copy with one cell moved and one removed passed, as did one with the units doubled
     - A start cell moved or removed fails, fill and decap cells apart, since a new cell takes the place of fill (those are counted as ``fill_changed``). The units line must be unchanged
   * - ``tests/check_manifest.py`` (``make manifest-check``)
     - Trusted the manifest's own list of files, so a manifest with one entry passed as "1 of 1"
     - The manifest must list exactly the files that the build names (``MANIFEST_FILES``)
   * - ``tests/check_clock.py`` (``make route-check-clock``, ``make eco-check``)
     - Read the clock period from the specification and printed it without checking it, and had no self-test
     - The specification's period must equal the flow's (``CLOCK_PERIOD_PS``) and a clock of that period must be created on ``clk`` in the constraints. A self-test of five spoils was added

The spoils and what the checks now print::

    check_views: self-test: fast view's setup and hold taken from the slow view fails as it must (cmd_data[0] hold_rising 1 fall_constraint: slow and fast are equal at all 49 shared points)
    check_views: self-test: fast view's second clock-to-output groups taken from the slow view fails as it must (cmd_ready rising_edge 2 cell_fall at (0.0, 0.2033): slow 374.52, typical 275.47, fast 374.52 ps are not in order)
    check_floorplan: FAIL  hi column north to south: L0A, L0B, L1A, L1B  (stacking order differs or macros overlap)
    check_floorplan: FAIL  macros overlapping: 1  (such as [(('0', 'a', 'lo'), ('0', 'b', 'lo'))])
    check_floorplan: FAIL  template macro west of the lo column by -44.6 um  (the west region expected)
    check_frozen: self-test, cell PHY_EDGE_ROW_0_east_west_Left_1532 moved 54 units east: caught
    check_frozen: self-test, cell PHY_EDGE_ROW_0_east_west_Left_1532 removed: caught
    check_frozen: self-test, units doubled: caught
    check_manifest: the manifest lists 20 files and the build names 21; not listed: ['build/eco/final/views/dmvr_typical.lib'], not named: []
    check_clock: self-test: another period in the specification fails as it must (the specification's period 944 ps differs from the flow's 943 ps)

On the build, every check passes::

    check_views: 460 delay tables in corner order and 2064 other tables distinct by corner, at the index points the corners share
    check_views: PASS: build/eco/final/views
    check_floorplan: pass  template macro from 38.9 to 60.5 um, neighbor pins centred at 49.8 um
    63 passed, 0 failed
    check_frozen: 525 pins, 9 macros, 1620 rows compared; cells_resized 0, cells_added 0, cells_removed 0, cells_moved 0, fill_changed 0, nets_changed 0
    check_manifest: 21 of 21 files equal the manifest
    check_clock: period 943 ps in the specification, 943 ps in the flow, 10000, 943 ps in the constraints; ...

Not changed
    ``tests/check_targets.py`` and ``eco/check_banned.py`` were run on spoiled copies too and failed as they must. The SLVT share was counted again from the routed DEF with the cells' classes from the LEF files (6,976 of 55,292 cells, 12.62%), and equals the reported 12.6%.
