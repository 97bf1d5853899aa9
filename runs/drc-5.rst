DRC 5: sign-off's drc check drawn nine more times on the ECO's layout
=====================================================================

The ECO's whole sign-off run (`eco-6 <eco-6.rst>`_, repeated in `rebuild-6 <rebuild-6.rst>`_) checks 83 of the 414 windows of the ECO's layout, the one handed off. `drc-4 <drc-4.rst>`_ found every window clean by the project's own check; this record draws sign-off's own drc check on more windows of that layout, as `drc-2 <drc-2.rst>`_ did on the signed layout, so that sign-off's verdict reaches more of it.

What was run
    ``make drc-draws-eco`` (``tests/checks.mk``, commit e582175) runs ``signoff run signoff/dmvr_eco.toml --only drc --seed N`` for each seed, each into ``build/signoff/eco_drc_seedN``, on the build of `rebuild-6 <rebuild-6.rst>`_. Seed 2 ran alone with 8 threads (15 minutes); seeds 3 to 10 ran two at a time with 7 threads each (``THREAD_COUNT=7``), 15 to 17 minutes a draw. Seeds 11 and 12 were started, stopped after 12 minutes for lack of time and their folders removed; seeds 11 to 15 are not counted. ``make drc-windows-eco DRC_SEEDS="2 3 4 5 6 7 8 9 10"`` then counted the windows of the ECO's whole run and the nine draws with ``tests/drc_windows.py`` (892 s), whose method and self-test are those of `drc-2 <drc-2.rst>`_.

Result (``make drc-windows-eco``)::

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

Reading
    Every draw passed with no violation, so 238 of the 414 windows (57%) of the ECO's layout are clean by sign-off's own drc check, against 83 before. The same seeds drew the same numbers of new windows on the signed layout in `drc-2 <drc-2.rst>`_ but for seeds 4 and 5 (19 and 17 here, 18 and 18 there): the script places a clip on the window that holds most of its small shapes, so the ECO's cells may have moved one clip near a window's edge to its neighbour; this was not traced. The other 176 windows are judged only by the project's own check of `drc-4 <drc-4.rst>`_, which found all 414 clean; that is not sign-off's verdict. Seeds 11 to 15 added 21 windows on the signed layout and would add about as many here; they were not run.
