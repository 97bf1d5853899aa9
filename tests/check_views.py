#!/usr/bin/env python3
"""Hand-off timing views check"""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
VOLTS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
DELAY_TYPES = ["rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"]
DELAY_TABLES = ["cell_rise", "cell_fall"]
SPLIT = r"\n\s*(?=pin\(|timing\(\)|lu_table_template\()"


# Read the table templates' indices: {name: (index_1, index_2)}
def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*{(.*?)}", text, re.DOTALL):
        indices = [[float(value) for value in found.split(",")]
                   for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = tuple(indices)
    return templates


# Read every timing group: {(pin, related pin, type, occurrence): {table: {index point: value}}}
# The corners' templates have different indices, so each value is keyed by its index point, and the
# corners are compared only where their points coincide.
def read_groups(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    templates = read_templates(text)
    groups = {}
    occurrences = {}
    pin = None
    for block in re.split(SPLIT, text):
        name = re.match(r'pin\("?([^")]+)"?\)', block)
        if name:
            pin = name.group(1)
            continue
        if not block.startswith("timing()") or pin is None:
            continue
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind:
            raise ValueError(f"{path}: a timing group of {pin} has no type")
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', block)
        base = (pin, related.group(1) if related else "", kind.group(1))
        occurrences[base] = occurrences.get(base, 0) + 1
        tables = {}
        for table, template, body in re.findall(r"(\w+)\((\w+)\)\s*{\s*values\((.*?)\);", block, re.DOTALL):
            values = [float(value) for row in re.findall(r'"([^"]*)"', body) for value in row.split(",")]
            indices = templates.get(template, ()) if template != "scalar" else ()
            points = [()]
            for index in indices:
                points = [point + (value,) for point in points for value in index]
            if len(points) != len(values):
                raise ValueError(f"{path}: {pin} {kind.group(1)} {table} has {len(values)} values "
                                 f"for {len(points)} points of {template}")
            tables[table] = dict(zip(points, values))
        if not tables:
            raise ValueError(f"{path}: {pin} {kind.group(1)} has no table")
        groups[base + (occurrences[base],)] = tables
    return (float(voltage.group(1)) if voltage else None), groups


# Judge one folder of views, returning the list of faults
# Every delay must be slower at slow than at typical and at typical than at fast, at every index point
# that the three corners share; every other table (setup, hold, transitions, pulse width) must differ
# between any two corners there, since a view written with another corner's delays repeats them.
def judge(folder, top):
    faults = []
    views = {}
    for corner in CORNERS:
        lib = folder / f"{top}_{corner}.lib"
        sdc = folder / f"{top}_{corner}.sdc"
        if not lib.is_file() or not sdc.is_file():
            faults.append(f"{corner}: {lib.name} or {sdc.name} is missing")
            continue
        voltage, groups = read_groups(lib)
        if voltage is None or abs(voltage - VOLTS[corner]) > 1e-6:
            faults.append(f"{corner}: nominal voltage {voltage}, expected {VOLTS[corner]}")
        if not groups:
            faults.append(f"{corner}: no timing group found in {lib.name}")
        views[corner] = groups
        print(f"check_views: {corner}: {len(groups)} timing groups read from {lib.name}")
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if re.match(r"\s*set_driving_cell\b", line):
                faults.append(f"{corner}: {sdc.name} line {number} sets a driving cell")
    if len(views) != len(CORNERS):
        return faults
    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            faults.append(f"{corner}: its timing groups differ from the slow view's")
    ordered = 0
    distinct = 0
    for key in sorted(keys & set(views["typical"]) & set(views["fast"])):
        pin, _, kind, occurrence = key
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        for table in sorted(slow):
            if table not in typical or table not in fast:
                faults.append(f"{pin} {kind} {occurrence} {table}: missing at typical or fast")
                continue
            points = sorted(set(slow[table]) & set(typical[table]) & set(fast[table]))
            if not points:
                faults.append(f"{pin} {kind} {occurrence} {table}: no index point shared by the corners")
                continue
            if kind in DELAY_TYPES and table in DELAY_TABLES:
                wrong = [point for point in points if not slow[table][point] > typical[table][point] > fast[table][point]]
                if wrong:
                    point = wrong[0]
                    faults.append(f"{pin} {kind} {occurrence} {table} at {point}: slow {slow[table][point]}, typical "
                                  f"{typical[table][point]}, fast {fast[table][point]} ps are not in order")
                else:
                    ordered += 1
            else:
                pairs = [(first, second) for first, second in (("slow", "typical"), ("typical", "fast"), ("slow", "fast"))
                         if all(views[first][key][table][point] == views[second][key][table][point] for point in points)]
                if pairs:
                    faults.append(f"{pin} {kind} {occurrence} {table}: {pairs[0][0]} and {pairs[0][1]} are equal at "
                                  f"all {len(points)} shared points")
                else:
                    distinct += 1
    print(f"check_views: {ordered} delay tables in corner order and {distinct} other tables distinct by corner, "
          f"at the index points the corners share")
    return faults


# Copy some timing groups of the slow view's text into the fast view's text
# The copied groups keep the slow view's templates, which are added under names of their own.
def swap_groups(slow_text, fast_text, kinds, occurrence):
    def timing_blocks(text):
        found = {}
        seen = {}
        pin = None
        for number, block in enumerate(re.split(SPLIT, text)):
            name = re.match(r'pin\("?([^")]+)"?\)', block)
            if name:
                pin = name.group(1)
                continue
            kind = re.search(r"timing_type\s*:\s*(\w+)", block) if block.startswith("timing()") else None
            if kind and kind.group(1) in kinds:
                seen[(pin, kind.group(1))] = seen.get((pin, kind.group(1)), 0) + 1
                if occurrence in (None, seen[(pin, kind.group(1))]):
                    found[(pin, kind.group(1), seen[(pin, kind.group(1))])] = (number, block)
        return found

    slow = timing_blocks(slow_text)
    fast_blocks = re.split(SPLIT, fast_text)
    fast = timing_blocks(fast_text)
    if not fast or set(slow) != set(fast):
        raise ValueError("the slow and fast views have different timing groups to swap")
    for key, (number, _) in fast.items():
        fast_blocks[number] = re.sub(r"\((template_\w+)\)", r"(slow_\1)", slow[key][1])
    templates = "\n".join("  " + definition.replace("lu_table_template(", "lu_table_template(slow_", 1)
                          for definition in re.findall(r"lu_table_template\(\w+\)\s*{.*?}", slow_text, re.DOTALL))
    text = "\n".join(fast_blocks)
    anchor = text.index("lu_table_template(")
    return text[:anchor] + templates + "\n  " + text[anchor:]


# Spoil a copy of the views and require the check to fail on it
def self_test(folder, top):
    with tempfile.TemporaryDirectory() as scratch:
        cases = {
            "fast view written with the slow delays": lambda copy: (copy / f"{top}_fast.lib").write_text(
                (folder / f"{top}_slow.lib").read_text().replace("nom_voltage : 0.63", "nom_voltage : 0.77")),
            "driving cell left in a view's constraints": lambda copy: (copy / f"{top}_typical.sdc").write_text(
                (copy / f"{top}_typical.sdc").read_text() + "\nset_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]\n"),
            "fast view's setup and hold taken from the slow view": lambda copy: (copy / f"{top}_fast.lib").write_text(
                swap_groups((folder / f"{top}_slow.lib").read_text(), (folder / f"{top}_fast.lib").read_text(),
                            {"setup_rising", "hold_rising"}, None)),
            "fast view's second clock-to-output groups taken from the slow view": lambda copy: (copy / f"{top}_fast.lib").write_text(
                swap_groups((folder / f"{top}_slow.lib").read_text(), (folder / f"{top}_fast.lib").read_text(),
                            {"rising_edge"}, 2)),
        }
        for name, spoil in cases.items():
            copy = Path(scratch) / "views"
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(folder, copy)
            spoil(copy)
            faults = judge(copy, top)
            if not faults:
                print(f"check_views: FAIL: self-test passed a copy with the {name}")
                return False
            print(f"check_views: self-test: {name} fails as it must ({faults[0]})")
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off timing views to their corners")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", default="dmvr")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test and not self_test(args.folder, args.top):
            return 1
        faults = judge(args.folder, args.top)
    except (OSError, ValueError) as error:
        print(f"check_views: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"check_views:   {fault}")
    if faults:
        print(f"check_views: FAIL: {len(faults)} faults in {args.folder}")
        return 1
    print(f"check_views: PASS: {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
