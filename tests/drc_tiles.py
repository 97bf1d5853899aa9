#!/usr/bin/env python3
"""Run the kit's DRC deck on every window of the die, one clip at a time, and count the markers.

Sign-off's drc check runs the kit's deck on a draw of the die's 10 um windows (83 of 414 here). This
script is the project's own run of the same deck on all of them, so that the whole die is known
clean or not. The verdicts of sign-off stand as they are; this run judges only what its draws leave out.

For each window of the die's grid (18 x 23 windows of about 10 um, as sign-off's report counts them),
the script cuts a clip of the layout with a halo around the window, flattens it, and runs the deck on
it alone (a run-time copy of the kit's deck under the output folder, with one thread a run, since many
run side by side). A marker counts for the window that holds its center, and only in the run of that
window's own clip, so the halo's cut shapes, which break width, area and enclosure rules at the clip's
edge, are not counted. The macros have no layout in the GDS; their LEF pin shapes are drawn into a copy
of the layout first, so that wires ending on a pin are checked against it. The macros' blockages are not
drawn, so nothing inside a macro's outline is checked.

Two kinds of marker are set apart before judging. A rule that reaches further than the halo cannot be
judged on a clip: the latch-up rule ACTIVE.LUP.1 sizes every device's active by 30 um, merges the result,
and marks each merged region that holds no substrate tap, so a clip without a tap column shows every
device in it. Its markers are left out of the clip runs. The rule itself could not be run on the whole
die: its merge of the sized actives did not end in 90 minutes, in either of the deck's modes. The
script holds the die to a condition that implies the rule instead: every device active has a tap of
the opposite select (the rule's own layers) within 30 um Euclidean distance of one rectangle of it.
Then each sized device reaches a tap, so every merged region holds one and the rule marks nothing.
And the macros' own pin shapes break some rules among themselves (a supply strip 24 nm from a
signal pin, a pin narrower than a wire): the deck is also run on a layout of the macros' pin shapes
alone, and a marker that it gives at the same place for the same rule is the macros' own. It is
counted and not judged; a marker between a wire and a pin is judged as any other.

A rule that stock blocks break as well is read from the sign-off folders given with --stock: each
passing drc check lists its markers in drc/violations.txt, and its note says in how many rules they
lie. The markers of those rules are counted and not judged. A marker of any other rule fails the run.
It also fails on a window whose deck run did not end, or ended without its report, on a report that
does not parse, on a marker whose place cannot be read, on a rule name that cannot be read, and on a
--stock folder whose rule count does not match its note.

The self-test's bad input is --spoil C,R: a sliver of M2, 10 nm wide and 200 nm long, drawn into the
copy of the layout at the first free place near the center of that window, which the deck must find;
and the taps within 40 um of the window's center left out of the latch-up condition, which must then
find devices with no tap in reach.

Usage: drc_tiles.py --gds GDS --deck DECK --lef LEF... --stock FOLDER... --out DIR
                    [--jobs N] [--halo UM] [--windows C,R ...] [--timeout S] [--spoil C,R]
"""

import argparse
import concurrent.futures
import json
import math
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
# GDS layers of the routing metals, as the kit's deck reads them
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
THREADS_LINE = "threads(8)"
# Rules that look further than any halo: not counted in the clips, and held by latch_up() instead
LONG_REACH_RULES = ("ACTIVE.LUP.1",)
# The layers of the latch-up rule, as the kit's deck reads them
ACTIVE, GATE, NSELECT, PSELECT, NWELL = 11, 7, 12, 13, 1
LATCH_UP_UM = 30.0


class TileError(Exception):
    pass


def lef_pins(path):
    """The pin rectangles of each macro in a LEF file, as {macro: [(layer, x1, y1, x2, y2)]} in um."""
    macros = {}
    macro = None
    in_pin = False
    in_obs = False
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = []
        elif words[0] == "PIN" and macro:
            in_pin = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and in_pin and not words[1] == macro:
            in_pin = False
        elif words[0] == "LAYER" and (in_pin or in_obs):
            layer = words[1]
        elif words[0] == "RECT" and in_pin and not in_obs:
            if layer not in METAL_LAYERS:
                raise TileError(f"{path}: pin shape on layer {layer}, which the script does not map")
            numbers = [float(word) for word in words[1:5]]
            macros[macro].append((layer, *numbers))
        elif words[0] in ("POLYGON", "PATH") and in_pin:
            raise TileError(f"{path}: pin shape {words[0]} in {macro}, which the script does not read")
    return {name: shapes for name, shapes in macros.items() if shapes}


def prepare(db, gds, lefs):
    """The layout with the macros' pin shapes drawn in, its top cell, and the die box."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    boundary = layout.find_layer(BOUNDARY_LAYER, 0)
    if boundary is None:
        raise TileError(f"{gds}: no die boundary on layer {BOUNDARY_LAYER}")
    die = db.Region(top.begin_shapes_rec(boundary)).bbox()
    if die.empty():
        raise TileError(f"{gds}: the die boundary is empty")
    drawn = {}
    for lef in lefs:
        for name, shapes in lef_pins(lef).items():
            cell = layout.cell(name)
            if cell is None:
                continue
            if not cell.bbox().empty():
                raise TileError(f"{gds}: macro {name} has a layout of its own; the script expects an empty cell")
            for layer, x1, y1, x2, y2 in shapes:
                index = layout.layer(METAL_LAYERS[layer], 0)
                cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
            drawn[name] = len(shapes)
    return layout, top, die, drawn


def spoil(db, layout, top, die, window, columns, rows, pitch_x, pitch_y):
    """Draw an M2 sliver, narrower than the rule allows, at a free place near the window's center."""
    column, row = window
    unit = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layout.layer(METAL_LAYERS["M2"], 0)))
    width, length, room = int(round(0.010 / unit)), int(round(0.200 / unit)), int(round(0.200 / unit))
    middle_x = int(die.left + (column + 0.5) * pitch_x)
    middle_y = int(die.bottom + (row + 0.5) * pitch_y)
    step = int(round(0.050 / unit))
    for distance in range(0, int(pitch_x / 3), step):
        for offset_x, offset_y in ((distance, 0), (-distance, 0), (0, distance), (0, -distance)):
            x, y = middle_x + offset_x, middle_y + offset_y
            sliver = db.Box(x, y, x + width, y + length)
            if metal.interacting(db.Region(sliver.enlarged(room, room))).is_empty():
                top.shapes(layout.layer(METAL_LAYERS["M2"], 0)).insert(sliver)
                return x * unit, y * unit
    raise TileError(f"no free place for the sliver in window {column},{row}")


def write_deck(deck_text, name, out):
    """A run-time copy of the kit deck at one thread a run."""
    if deck_text.count(THREADS_LINE) != 1:
        raise TileError(f"{name}: expected the line {THREADS_LINE!r} once")
    deck = out / "deck.lydrc"
    deck.write_text(deck_text.replace(THREADS_LINE, "threads(1)"))
    return deck


def latch_up(db, layout, top, spoiled=None):
    """Devices of each kind with no tap of theirs within LATCH_UP_UM of one rectangle of their active.

    The layers are those of the deck's ACTIVE.LUP.1: n devices are active over gate and under nselect,
    their taps active under pselect outside nwell; p devices are active over gate under pselect, their
    taps active under nselect inside nwell. Taps inside the box spoiled are left out (the self-test).
    Returns {kind: (devices, taps, [(x, y) of each far device])}."""
    def layer(number):
        index = layout.find_layer(number, 0)
        if index is None:
            raise TileError(f"the layout has no layer {number}/0 of the latch-up rule")
        return db.Region(top.begin_shapes_rec(index))
    active, gate, nselect, pselect, nwell = (layer(number) for number in (ACTIVE, GATE, NSELECT, PSELECT, NWELL))
    devices = active.interacting(gate)
    reach = LATCH_UP_UM / layout.dbu
    bucket = int(reach)
    result = {}
    for kind, device, tap in (("n", devices & nselect, (active & pselect) - nwell),
                              ("p", devices & pselect, active & nselect & nwell)):
        grid_of = {}
        taps = [polygon.bbox() for polygon in tap.each()
                if spoiled is None or not polygon.bbox().overlaps(spoiled)]
        for box in taps:
            for gx in range(box.left // bucket, box.right // bucket + 1):
                for gy in range(box.bottom // bucket, box.top // bucket + 1):
                    grid_of.setdefault((gx, gy), []).append(box)
        far = []
        count = 0
        for polygon in device.each():
            count += 1
            if polygon.is_box():
                part = polygon.bbox()
            else:
                parts = [piece.bbox() for piece in polygon.decompose_trapezoids() if piece.is_box()]
                if not parts:
                    raise TileError(f"device active at {polygon.bbox()} has no rectangle to measure from")
                part = parts[0]
            near = False
            for gx in range((part.left - bucket) // bucket, (part.right + bucket) // bucket + 1):
                for gy in range((part.bottom - bucket) // bucket, (part.top + bucket) // bucket + 1):
                    for box in grid_of.get((gx, gy), ()):
                        dx = max(0, box.left - part.right, part.left - box.right)
                        dy = max(0, box.bottom - part.top, part.bottom - box.top)
                        if math.hypot(dx, dy) < reach:
                            near = True
                            break
                    if near:
                        break
                if near:
                    break
            if not near:
                center = part.center()
                far.append((center.x * layout.dbu, center.y * layout.dbu))
        result[kind] = (count, len(taps), far)
    return result


def grid(layout, die):
    columns = math.ceil(die.width() * layout.dbu / WINDOW_UM)
    rows = math.ceil(die.height() * layout.dbu / WINDOW_UM)
    return columns, rows, die.width() / columns, die.height() / rows


def rule_name(name, description):
    """The rule's name, from the report's category (the deck leaves some names blank or run together)."""
    name = name.strip().strip("'").strip()
    if not name:
        name = description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not re.fullmatch(r"[A-Za-z0-9_.\-]+", name):
        raise TileError(f"rule name {name!r} cannot be read")
    return name


NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"


def center(value):
    """The center of one marker, in um, and its points in nm, from its report value."""
    kind, _, text = value.partition(":")
    points = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
    if kind.strip() not in ("edge-pair", "edge", "polygon", "box") or not points:
        raise TileError(f"marker value {value!r} cannot be read")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    key = (kind.strip(),) + tuple(sorted((round(x * 1000), round(y * 1000)) for x, y in points))
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, key


def quoted(name):
    """A category as items name it: quoted when it holds anything but letters, digits and underscores."""
    return name if re.fullmatch(r"[A-Za-z0-9_]+", name) else "'" + name + "'"


def markers(report):
    """(rule, x, y, key) of each marker in one report database; key is its kind and points in nm."""
    root = ElementTree.parse(report).getroot()
    names = {}
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            description = category.findtext("description") or ""
            names[quoted(name.text or "")] = rule_name(name.text or "", description)
    top_cells = [cell.findtext("name") for cell in root.find("cells") if not list(cell.find("references") or [])]
    found = []
    items = root.find("items")
    if items is None:
        raise TileError(f"{report}: no items section")
    for item in items:
        category = item.findtext("category")
        if category not in names:
            raise TileError(f"{report}: item of unknown category {category!r}")
        cell = item.findtext("cell")
        if cell not in top_cells:
            raise TileError(f"{report}: marker in cell {cell!r}, not in the clip's top cell")
        values = [value.text for value in item.iter("value")]
        if not values:
            raise TileError(f"{report}: marker of {category} without a place")
        multiplicity = int(item.findtext("multiplicity") or "1")
        x, y, key = center(values[0])
        found.extend([(names[category], x, y, key)] * multiplicity)
    return found


def stock_rules(folders):
    """The rules that sign-off's passing drc runs list as broken by stock blocks too."""
    rules = set()
    for folder in folders:
        folder = Path(folder)
        report = folder / "report.json"
        if not report.is_file():
            raise TileError(f"{report} is missing")
        drc = json.loads(report.read_text()).get("checks", {}).get("drc")
        if not drc or drc.get("status") != "pass":
            raise TileError(f"{report}: no passing drc check")
        count = None
        for text in drc.get("notes", []):
            match = re.search(r"markers lie in (\d+) rules that stock blocks break too", text)
            if match:
                count = int(match.group(1))
        if count is None:
            raise TileError(f"{report}: the drc notes do not say in how many rules the stock markers lie")
        listed = set()
        violations = folder / "drc" / "violations.txt"
        for line in violations.read_text().splitlines():
            words = line.split()
            if len(words) != 5:
                raise TileError(f"{violations}: line {line!r} cannot be read")
            listed.add(words[0])
        if len(listed) != count:
            raise TileError(f"{violations}: {len(listed)} rules listed, the note says {count}")
        rules |= listed
    return rules


def run_window(job):
    """Run the deck on one clip; the markers of its own window, or the reason it failed."""
    clip, deck, report, log, timeout = job
    start = time.time()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"the deck did not end within {timeout} s", time.time() - start
    if status != 0:
        return None, f"the deck ended with status {status} (see {log})", time.time() - start
    if not Path(report).is_file():
        return None, f"the deck wrote no report (see {log})", time.time() - start
    try:
        return markers(report), None, time.time() - start
    except (TileError, ElementTree.ParseError, ValueError) as error:
        return None, str(error), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stock", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--windows", nargs="*", help="C,R of the windows to run (default: every window)")
    parser.add_argument("--spoil", help="C,R of a window to draw a narrow M2 sliver into (the self-test)")
    args = parser.parse_args()

    import klayout.db as db

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        stock = stock_rules(args.stock)
        layout, top, die, drawn = prepare(db, args.gds, args.lef)
        deck_text = Path(args.deck).read_text()
        deck = write_deck(deck_text, args.deck, out)
    except TileError as error:
        print(f"drc_tiles: FAIL  {error}")
        return 1
    columns, rows, pitch_x, pitch_y = grid(layout, die)
    unit = layout.dbu
    print(f"drc_tiles: die {die.width() * unit:.2f} x {die.height() * unit:.2f} um, {columns} x {rows} windows "
          f"of {pitch_x * unit:.3f} x {pitch_y * unit:.3f} um, halo {args.halo} um")
    if args.spoil:
        try:
            where = spoil(db, layout, top, die, tuple(int(part) for part in args.spoil.split(",")),
                          columns, rows, pitch_x, pitch_y)
        except TileError as error:
            print(f"drc_tiles: FAIL  {error}")
            return 1
        print(f"drc_tiles: bad input: M2 sliver of 10 x 200 nm drawn at {where[0]:.3f},{where[1]:.3f} um")
    print(f"drc_tiles: macro pin shapes drawn: " + ", ".join(f"{name} {count}" for name, count in sorted(drawn.items())))
    print(f"drc_tiles: rules that stock blocks break too ({len(stock)}, from {len(args.stock)} sign-off runs): "
          + " ".join(sorted(stock)))
    if args.windows:
        windows = [tuple(int(part) for part in text.split(",")) for text in args.windows]
    else:
        windows = [(column, row) for row in range(rows) for column in range(columns)]
    halo = int(round(args.halo / unit))
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            print(f"drc_tiles: FAIL  window {column},{row} lies outside the grid")
            return 1
    jobs = []
    futures = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    # The macros' pin shapes alone, with the whole deck
    macros_cell = layout.create_cell("macro_pins_only")
    macro_names = set(drawn)
    for instance in top.each_inst():
        if instance.cell.name in macro_names:
            macros_cell.insert(instance.cell_inst)
    macros_cell.shapes(layout.layer(BOUNDARY_LAYER, 0)).insert(die)
    macros_cell.flatten(True)
    pins_only = out / "macro_pins"
    options = db.SaveLayoutOptions()
    options.add_cell(macros_cell.cell_index())
    layout.write(f"{pins_only}.gds", options)
    layout.delete_cell(macros_cell.cell_index())
    futures[pool.submit(run_window, (f"{pins_only}.gds", deck, f"{pins_only}.lyrdb", f"{pins_only}.log",
                                     args.timeout))] = "macro pins"
    for column, row in windows:
        box = db.Box(int(die.left + column * pitch_x) - halo, int(die.bottom + row * pitch_y) - halo,
                     int(die.left + (column + 1) * pitch_x) + halo, int(die.bottom + (row + 1) * pitch_y) + halo)
        clip_index = layout.clip(top.cell_index(), box)
        clip_cell = layout.cell(clip_index)
        clip_cell.flatten(True)
        stem = out / f"window_{column}_{row}"
        options = db.SaveLayoutOptions()
        options.add_cell(clip_index)
        layout.write(f"{stem}.gds", options)
        layout.delete_cell(clip_index)
        job = (f"{stem}.gds", deck, f"{stem}.lyrdb", f"{stem}.log", args.timeout)
        jobs.append(((column, row), job))
        futures[pool.submit(run_window, job)] = (column, row)
    results = {}
    failures = []
    seconds = 0.0
    with pool:
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            found, error, spent = future.result()
            seconds = max(seconds, spent)
            if error:
                label = key if isinstance(key, str) else f"window {key[0]},{key[1]}"
                failures.append(f"{label}: {error}")
            else:
                results[key] = found

    def window_of(x, y):
        return (min(int((x / unit - die.left) // pitch_x), columns - 1),
                min(int((y / unit - die.bottom) // pitch_y), rows - 1))

    macro_markers = {(rule, key) for rule, _, _, key in results.get("macro pins", [])}
    counts = {}
    macro_counts = {}
    judged = {}

    def judge(window, rule, x, y, key):
        if (rule, key) in macro_markers:
            macro_counts[rule] = macro_counts.get(rule, 0) + 1
        elif rule in stock:
            counts[rule] = counts.get(rule, 0) + 1
        else:
            judged.setdefault(window, []).append((rule, x, y))

    try:
        started = time.time()
        spoiled = None
        if args.spoil:
            column, row = (int(part) for part in args.spoil.split(","))
            middle = db.Point(int(die.left + (column + 0.5) * pitch_x), int(die.bottom + (row + 0.5) * pitch_y))
            spoiled = db.Box(middle, middle).enlarged(int(40 / unit), int(40 / unit))
        latch = latch_up(db, layout, top, spoiled)
    except TileError as error:
        failures.append(f"latch-up: {error}")
        latch = {}
    for kind, (count, taps, far) in sorted(latch.items()):
        print(f"drc_tiles: latch-up, {kind} devices: {count} actives, {taps} taps, {len(far)} with no tap within "
              f"{LATCH_UP_UM:.0f} um")
        for x, y in far:
            judge(window_of(x, y), "ACTIVE.LUP.1", x, y, None)
    print(f"drc_tiles: latch-up condition took {time.time() - started:.0f} s")
    for window, found in results.items():
        if isinstance(window, str):
            continue
        own = 0
        for rule, x, y, key in found:
            if window_of(x, y) != window or rule in LONG_REACH_RULES:
                continue
            own += 1
            judge(window, rule, x, y, key)
        (out / f"window_{window[0]}_{window[1]}.count").write_text(f"{len(found)} {own}\n")
    ran = sum(1 for key in results if not isinstance(key, str))
    print(f"drc_tiles: {ran} of {len(jobs)} windows ran, the macro pins' run "
          f"{'ended' if 'macro pins' in results else 'failed'}; longest {seconds:.0f} s")
    print(f"drc_tiles: the macro pin shapes alone give {len(macro_markers)} distinct markers")
    for rule in sorted(macro_counts):
        print(f"drc_tiles: macro pins' own rule {rule}: {macro_counts[rule]} markers, not judged")
    for rule in sorted(counts):
        print(f"drc_tiles: stock rule {rule}: {counts[rule]} markers, not judged")
    if judged:
        rules = {}
        for window, found in judged.items():
            for rule, x, y in found:
                rules.setdefault(rule, []).append((window, x, y))
        for rule, places in sorted(rules.items()):
            window, x, y = places[0]
            print(f"drc_tiles: rule {rule}: {len(places)} markers in {len({place[0] for place in places})} windows, "
                  f"first at {x:.3f},{y:.3f} um (window {window[0]},{window[1]})")
    if len(windows) == columns * rows:
        for row in reversed(range(rows)):
            line = "".join("X" if (column, row) in judged else ("?" if any(f.startswith(f"window {column},{row}:")
                                                                          for f in failures) else ".")
                           for column in range(columns))
            print(f"drc_tiles: row {row:2d} {line}")
    for failure in failures:
        print(f"drc_tiles: FAIL  {failure}")
    if failures or judged:
        total = sum(len(found) for found in judged.values())
        print(f"drc_tiles: FAIL  {total} markers of rules that stock blocks do not break, in {len(judged)} windows; "
              f"{len(failures)} runs failed")
        return 1
    print(f"drc_tiles: PASS  {len(jobs)} windows and the latch-up condition, no marker of a rule "
          f"that stock blocks do not break")
    return 0


if __name__ == "__main__":
    sys.exit(main())
