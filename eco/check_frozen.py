#!/usr/bin/env python3
"""What the late kit ECO must leave alone, compared between the signed layout and the ECO's layout.

Outline (units, die area and rows), pins (every shape and place) and macros (master, place and
orientation) must be unchanged, and no standard cell of the start may be moved or removed, since the
ECO may only resize cells and add new ones. Fill and decap cells are left out of that rule and counted
apart, because a new cell takes the place of fill. Standard cells are counted as resized, added, removed
and moved, and nets whose routing changed are counted. With --self-test the check also runs on spoiled
copies of the start (a macro moved, a pin moved, the die grown, the units changed, a cell moved, a
cell removed) and requires each to fail.
"""

import argparse
import re
import sys
from pathlib import Path

SECTION = r"^{name} (\d+) ;$(.*?)^END {name}$"
ENTRY = re.compile(r"^\s*-\s+(.*?);\s*$", re.MULTILINE | re.DOTALL)
COMPONENT = re.compile(r"^(\S+)\s+(\S+)(.*)$", re.DOTALL)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_PREFIX = "fakeram"
FILL = re.compile(r"^(DECAP|FILLER)")


def section(text, name, path):
    """Entries of one DEF section, checked against its declared count."""
    found = re.search(SECTION.format(name=name), text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ValueError(f"{path}: no {name} section")
    entries = [" ".join(entry.split()) for entry in ENTRY.findall(found.group(2))]
    if len(entries) != int(found.group(1)):
        raise ValueError(f"{path}: {len(entries)} entries of {name} read, {found.group(1)} declared")
    return entries


def read_layout(path):
    """Outline, pins, components and nets of one DEF."""
    text = Path(path).read_text()
    units = re.findall(r"^UNITS DISTANCE MICRONS \d+ ;$", text, re.MULTILINE)
    die = re.findall(r"^DIEAREA .*;$", text, re.MULTILINE)
    rows = re.findall(r"^ROW .*;$", text, re.MULTILINE)
    if len(units) != 1 or len(die) != 1 or not rows:
        raise ValueError(f"{path}: {len(units)} UNITS lines, {len(die)} DIEAREA lines and {len(rows)} ROW lines")
    pins = {}
    for entry in section(text, "PINS", path):
        pins[entry.split()[0]] = entry
    components = {}
    for entry in section(text, "COMPONENTS", path):
        match = COMPONENT.match(entry)
        place = PLACE.search(match.group(3))
        if not place:
            raise ValueError(f"{path}: component {match.group(1)} has no place")
        components[match.group(1)] = (match.group(2), place.groups())
    nets = {}
    for entry in section(text, "NETS", path):
        nets[entry.split()[0]] = entry
    return {"units": units[0], "die": die[0], "rows": rows, "pins": pins, "components": components, "nets": nets}


def compare(start, final):
    """Failures of what must be unchanged, and the counts of what changed."""
    failures = []
    if start["units"] != final["units"]:
        failures.append(f"units: {start['units']} became {final['units']}")
    if start["die"] != final["die"]:
        failures.append(f"die area: {start['die']} became {final['die']}")
    if start["rows"] != final["rows"]:
        failures.append(f"core rows: {len(start['rows'])} rows became {len(final['rows'])}, or moved")
    for name in sorted(set(start["pins"]) | set(final["pins"])):
        if start["pins"].get(name) != final["pins"].get(name):
            failures.append(f"pin {name}: {start['pins'].get(name, 'absent')} became {final['pins'].get(name, 'absent')}")
    counts = {"cells_resized": 0, "cells_added": 0, "cells_removed": 0, "cells_moved": 0, "fill_changed": 0}
    macros = 0
    for name in sorted(set(start["components"]) | set(final["components"])):
        before = start["components"].get(name)
        after = final["components"].get(name)
        is_macro = any(cell and cell[0].startswith(MACRO_PREFIX) for cell in (before, after))
        if is_macro:
            macros += 1
            if before != after:
                failures.append(f"macro {name}: {before} became {after}")
            continue
        if any(cell and FILL.match(cell[0]) for cell in (before, after)):
            counts["fill_changed"] += before != after
            continue
        if before is None:
            counts["cells_added"] += 1
        elif after is None:
            counts["cells_removed"] += 1
            failures.append(f"cell {name} ({before[0]}) removed")
        else:
            if before[0] != after[0]:
                counts["cells_resized"] += 1
            if before[1] != after[1]:
                counts["cells_moved"] += 1
                failures.append(f"cell {name}: {before[1]} became {after[1]}")
    if macros == 0:
        failures.append("no macro found in either layout")
    counts["nets_changed"] = sum(1 for name in set(start["nets"]) | set(final["nets"])
                                 if start["nets"].get(name) != final["nets"].get(name))
    return failures, counts, macros


def spoiled_copies(start):
    """Copies of the start with one frozen item changed each, which the comparison must catch."""
    copies = []
    macro = next(name for name, cell in start["components"].items() if cell[0].startswith(MACRO_PREFIX))
    moved = dict(start["components"])
    master, (status, x, y, orient) = moved[macro]
    moved[macro] = (master, (status, str(int(x) + 540), y, orient))
    copies.append((f"macro {macro} moved 540 units east", dict(start, components=moved)))
    placed = re.compile(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    pin = next(name for name in sorted(start["pins"]) if placed.search(start["pins"][name]))
    pins = dict(start["pins"])
    pins[pin] = placed.sub(lambda m: f"{m.group(1)} ( {m.group(2)} {int(m.group(3)) + 144} )", pins[pin], count=1)
    copies.append((f"pin {pin} moved 144 units north", dict(start, pins=pins)))
    corners = list(re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", start["die"]))
    last = corners[-1]
    grown = start["die"][:last.start()] + f"( {int(last.group(1)) + 540} {last.group(2)} )" + start["die"][last.end():]
    copies.append(("die 540 units wider", dict(start, die=grown)))
    copies.append(("units doubled", dict(start, units=re.sub(r"\d+", lambda m: str(2 * int(m.group())), start["units"]))))
    cell = next(name for name, item in sorted(start["components"].items())
                if not item[0].startswith(MACRO_PREFIX) and not FILL.match(item[0]))
    shifted = dict(start["components"])
    master, (status, x, y, orient) = shifted[cell]
    shifted[cell] = (master, (status, str(int(x) + 54), y, orient))
    copies.append((f"cell {cell} moved 54 units east", dict(start, components=shifted)))
    removed = {name: item for name, item in start["components"].items() if name != cell}
    copies.append((f"cell {cell} removed", dict(start, components=removed)))
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="signed layout (DEF)")
    parser.add_argument("final", help="the ECO's layout (DEF)")
    parser.add_argument("--self-test", action="store_true", help="require spoiled copies of the start to fail")
    args = parser.parse_args()
    try:
        start = read_layout(args.start)
        final = read_layout(args.final)
    except (OSError, ValueError) as error:
        print(f"check_frozen: FAIL  {error}")
        return 1
    failures, counts, macros = compare(start, final)
    for failure in failures:
        print(f"check_frozen: FAIL  {failure}")
    print(f"check_frozen: {len(start['pins'])} pins, {macros} macros, {len(start['rows'])} rows compared; "
          + ", ".join(f"{name} {value}" for name, value in counts.items()))
    ok = not failures
    if args.self_test:
        for label, copy in spoiled_copies(start):
            caught = bool(compare(start, copy)[0])
            print(f"check_frozen: self-test, {label}: {'caught' if caught else 'MISSED'}")
            ok = ok and caught
    print(f"check_frozen: {'PASS' if ok else 'FAIL'}  {args.final} against {args.start}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
