DRC 4: the kit's deck on every window of the ECO's layout
=========================================================

The late kit ECO of `eco-6 <eco-6.rst>`_ adds 300 hold buffers, resizes 2 cells and routes 668 nets again, so its layout is no longer the signed one that `drc-3 <drc-3.rst>`_ checked on all 414 windows. The ECO's whole sign-off run checks 83 windows of it and passed. This record runs the same project check as `drc-3 <drc-3.rst>`_ on every window of the ECO's layout, the one that is handed off. Sign-off's verdicts stand as they are; this run judges only what its draw leaves out.

What was run
    ``make drc-tiles-eco`` (``tests/checks.mk``, commit d95c285), which runs ``make drc-tiles`` with ``DRC_TILES_GDS=build/eco/7_eco.gds`` and the stock rules read from the ECO's whole sign-off run (``DRC_TILES_STOCK=build/signoff/dmvr_eco``), on the build of `rebuild-6 <rebuild-6.rst>`_, whose ECO layout equals ``runs/manifest.sha256``. Script, deck, windows, halo, macro pin shapes, latch-up condition and stock rules are those of `drc-3 <drc-3.rst>`_, where the method is described. KLayout 0.30.8, twelve runs at a time, 59 minutes in all (3,542 s) on the machine of `rebuild-6 <rebuild-6.rst>`_; the longest window took 217 s. ``make drc-tiles-broken``, the script's self-test, passed as part of ``make checks`` on the same build.

Result (``make drc-tiles-eco``)::

    drc_tiles: rules that stock blocks break too (13, from 1 sign-off runs): LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
    drc_tiles: latch-up, n devices: 155180 actives, 4505 taps, 0 with no tap within 30 um
    drc_tiles: latch-up, p devices: 165809 actives, 4505 taps, 0 with no tap within 30 um
    drc_tiles: 414 of 414 windows ran, the macro pins' run ended; longest 217 s
    drc_tiles: macro pins' own rule M4.S.2: 68 markers, not judged
    drc_tiles: macro pins' own rule M4.S.3: 123 markers, not judged
    drc_tiles: macro pins' own rule M4.S.5: 256 markers, not judged
    drc_tiles: macro pins' own rule M4.W.5: 304 markers, not judged
    drc_tiles: stock rule V4.M5.AUX.2: 104066 markers, not judged
    (twelve more stock rules; 308,815 markers in the thirteen stock rules together)
    drc_tiles: PASS  414 windows and the latch-up condition, no marker of a rule that stock blocks do not break

Reading
    Every window of the ECO's layout is clean under the kit deck's rules, apart from the rules that stock blocks break, and the latch-up condition holds over the whole die: the layout holds 217 more device actives of each kind than the signed one, and every active has a tap of its kind within 30 um. The ECO's sign-off run reads the same 13 stock rules as the signed layout's. The macro pins' own markers are those of the signed layout, as the macros and the pins did not move.

    Against `drc-3 <drc-3.rst>`_ on the signed layout, the stock rules give 130 markers more (308,815 against 308,685), which the ECO's added cells and rerouted nets bring; these rules are not judged, in sign-off as here.

Not checked
    As in `drc-3 <drc-3.rst>`_: the inside of each macro's outline below M5, where the macros are black boxes; density rules, which the deck does not hold; and the thirteen rules that stock blocks break, which are counted and not judged. This run is the project's own check, not sign-off's verdict; sign-off's drc check on the ECO's layout covers the 83 windows of its default draw.
