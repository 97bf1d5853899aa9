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
ARC_TYPES = ["rising_edge", "min_clock_tree_path", "max_clock_tree_path"]


# Read the first delay of every clock arc, per pin and arc type
def read_arcs(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    arcs = {}
    pin = None
    for block in re.split(r"\n\s*(?=pin\(|timing\(\))", text):
        name = re.match(r'pin\("?([^")]+)"?\)', block)
        if name:
            pin = name.group(1)
            continue
        if not block.startswith("timing()") or pin is None:
            continue
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind or kind.group(1) not in ARC_TYPES:
            continue
        for table in ("cell_rise", "cell_fall"):
            values = re.search(table + r'\([^)]*\)\s*{\s*values\(\s*"([^"]+)"', block)
            if not values:
                raise ValueError(f"{path}: {pin} {kind.group(1)} has no {table} table")
            first = float(values.group(1).split(",")[0])
            key = (pin, kind.group(1), table)
            arcs[key] = min(first, arcs.get(key, first))
    return (float(voltage.group(1)) if voltage else None), arcs


# Judge one folder of views, returning the list of faults
def judge(folder, top):
    faults = []
    tables = {}
    for corner in CORNERS:
        lib = folder / f"{top}_{corner}.lib"
        sdc = folder / f"{top}_{corner}.sdc"
        if not lib.is_file() or not sdc.is_file():
            faults.append(f"{corner}: {lib.name} or {sdc.name} is missing")
            continue
        voltage, arcs = read_arcs(lib)
        if voltage is None or abs(voltage - VOLTS[corner]) > 1e-6:
            faults.append(f"{corner}: nominal voltage {voltage}, expected {VOLTS[corner]}")
        if not arcs:
            faults.append(f"{corner}: no clock arc found in {lib.name}")
        tables[corner] = arcs
        print(f"check_views: {corner}: {len(arcs)} clock arcs read from {lib.name}")
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if re.match(r"\s*set_driving_cell\b", line):
                faults.append(f"{corner}: {sdc.name} line {number} sets a driving cell")
    if len(tables) != len(CORNERS):
        return faults
    keys = set(tables["slow"])
    for corner in CORNERS[1:]:
        if set(tables[corner]) != keys:
            faults.append(f"{corner}: its clock arcs differ from the slow view's")
    ordered = 0
    for key in sorted(keys & set(tables["typical"]) & set(tables["fast"])):
        slow, typical, fast = (tables[corner][key] for corner in CORNERS)
        if slow > typical > fast:
            ordered += 1
        else:
            faults.append(f"{key[0]} {key[1]} {key[2]}: slow {slow}, typical {typical}, fast {fast} ps are not in order")
    print(f"check_views: {ordered} of {len(keys)} arcs are slower at slow than typical and at typical than fast")
    return faults


# Spoil a copy of the views and require the check to fail on it
def self_test(folder, top):
    with tempfile.TemporaryDirectory() as scratch:
        cases = {
            "fast view written with the slow delays": lambda copy: (copy / f"{top}_fast.lib").write_text(
                (folder / f"{top}_slow.lib").read_text().replace("nom_voltage : 0.63", "nom_voltage : 0.77")),
            "driving cell left in a view's constraints": lambda copy: (copy / f"{top}_typical.sdc").write_text(
                (copy / f"{top}_typical.sdc").read_text() + "\nset_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]\n"),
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
