DRC 3: the kit's deck on every window of the die
================================================

Each whole sign-off run checks the layout rules on 83 of the die's 414 windows, and fifteen draws covered 259 of them (`drc-2 <drc-2.rst>`_). This record runs the same kit deck on all 414 windows, as the project's own check, so that the windows that no draw reached are checked too. Sign-off's verdicts stand as they are; this run judges only what its draws leave out.

What was run
    ``make drc-tiles`` (``tests/drc_tiles.py``, commit 3a1a3c2) on the signed layout ``build/layout/6_final.gds``, the build of `signoff-5 <signoff-5.rst>`_, unchanged since (the ECO's GDS is the same file byte for byte). The deck is the flow platform's KLayout deck for ASAP7 (``drc/asap7.lydrc``), run from a run-time copy under the build folder that differs only in running one thread, since twelve runs go side by side. KLayout 0.30.8, twelve runs at a time, 35 minutes in all; the longest window took 163 s. ``make drc-tiles-broken`` is its self-test.

How it works
    For each window of the grid (18 x 23 windows of 9.945 x 9.685 um, as sign-off counts them) the script cuts a clip of the layout with a halo of 2 um, flattens it and runs the deck on it. A marker counts for the window that holds its center, and only in the run of that window's own clip, so the shapes cut at the clip's edge, which break width, area and enclosure rules there, are not counted. The halo is twice the widest spacing that the deck measures (1 um, on M8 and M9).

    The macros have no layout in the GDS. Their LEF pin shapes are drawn into a copy of the layout first, so that wires ending on a pin are checked against it; their blockages are not drawn, so nothing inside a macro's outline is checked. The pin shapes break some rules among themselves: a supply strip of the template macro ends 24 nm from a signal pin (M4.S.2), and a pin that no wire covers is 36 nm wide (M4.W.5). The script runs the deck on a layout of the pin shapes alone as well (17,075 markers), and a marker that it gives at the same place for the same rule is counted as the macros' own and not judged. A marker between a wire and a pin is judged as any other.

    The latch-up rule ACTIVE.LUP.1 sizes every device's active by 30 um, merges the result and marks each merged region that holds no substrate tap. A clip of 14 um without a tap column shows every device in it, so the rule is left out of the clip runs. Run alone on the whole die, in the deck's hierarchical mode and in its flat mode, it had not ended after 90 minutes (its merge held 14 to 20 GB), and both runs were stopped. The script holds the whole die to a condition that implies the rule instead: every device active has a tap of its kind (the rule's own layers: for n devices, active under pselect outside nwell; for p devices, active under nselect inside nwell) within 30 um in Euclidean distance of one rectangle of that active. Then each sized device reaches a tap, each merged region holds one, and the rule marks nothing. The condition is stricter than the rule; it took 168 s.

    The rules that stock blocks break too are not judged, as in sign-off. The script reads them from the fifteen sign-off draws of `drc-2 <drc-2.rst>`_ (the markers listed in each passing run's ``drc/violations.txt``, 13 rules, each draw's count held to its note). Every one of the fifteen lists the same 13 rules, so ``make drc-tiles`` now reads them from the whole run alone (``DRC_TILES_STOCK``, the run that ``make signoff`` makes), which gives the same list. A marker of any other rule fails the run, as do a window whose deck run does not end or leaves no report, a report that does not parse, and a marker whose rule or place cannot be read.

Result (``make drc-tiles``)::

    drc_tiles: latch-up, n devices: 154963 actives, 4505 taps, 0 with no tap within 30 um
    drc_tiles: latch-up, p devices: 165592 actives, 4505 taps, 0 with no tap within 30 um
    drc_tiles: 414 of 414 windows ran, the macro pins' run ended; longest 163 s
    drc_tiles: macro pins' own rule M4.S.2: 68 markers, not judged
    drc_tiles: macro pins' own rule M4.S.3: 123 markers, not judged
    drc_tiles: macro pins' own rule M4.S.5: 256 markers, not judged
    drc_tiles: macro pins' own rule M4.W.5: 304 markers, not judged
    drc_tiles: stock rule V4.M5.AUX.2: 104066 markers, not judged
    (twelve more stock rules; 308,685 markers in the thirteen stock rules together)
    drc_tiles: PASS  414 windows and the latch-up condition, no marker of a rule that stock blocks do not break

The self-test draws an M2 sliver of 10 x 200 nm into window 0,1, which no sign-off draw covered, and leaves out the taps within 40 um of that window's center. It failed, as it must, with both::

    drc_tiles: rule ACTIVE.LUP.1: 2930 markers in 9 windows, first at 12.960,20.453 um (window 1,2)
    drc_tiles: rule M2.W.1: 1 markers in 1 windows, first at 1.928,14.627 um (window 0,1)

Reading
    Every window of the die is clean under the kit deck's rules, apart from the rules that stock blocks break, and the latch-up condition holds over the whole die. This closes the 155 windows that `drc-2 <drc-2.rst>`_ left unchecked, as the project's own check; sign-off's drc check still draws 83 windows a run and passes on them.

    Two readings tie the method to sign-off's. In window 10,8 of sign-off's default draw, the clip gave the same 1,305 markers as sign-off's report, rule by rule. Over all 83 windows of that draw (placed by ``tests/drc_windows.py``, and compared by a short script that was run once and not committed), 79 gave the same count in every rule as the markers of sign-off's report whose centers lie in the window. The other four differ only in rules that are not judged: in windows 4,5 and 4,6, at the template macro's pins, by the macro pins' own markers that this run draws in (M4.S.2 and M4.S.3); and in windows 3,13 and 3,18 by two markers of the stock rule M4.S.4 each, which were not traced further.

    A first run of the script, before the macro pins and the latch-up rule were set apart, failed with 560 markers in three rules: ACTIVE.LUP.1 (188, in every window of the columns 1, 3, 4 and 11, which hold no tap column), M4.W.5 (304) and M4.S.2 (68). All 372 markers of the last two lay on the macros' LEF pin shapes. That run decided the two set-asides above and is not counted.

Not checked
    The inside of each macro's outline below M5, where the macros are black boxes; density rules, which the deck does not hold; and the thirteen rules that stock blocks break, which are counted and not judged.
