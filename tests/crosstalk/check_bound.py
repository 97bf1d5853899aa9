#!/usr/bin/env python3
"""Judge the timing sessions of tests/crosstalk/bound.tcl.

The nominal session (coupling times 1 on both sides) must give the worst setup and hold slack of the
flow's own final report at each corner, which shows that it times the layout as the flow does. Each
bound session (coupling times 2 for late and 0 for early timing) must time no slack better than the
nominal one at the slow corner's setup and the fast corner's hold where both time one mode, which
shows that its factors were taken, and every one of its worst slacks must be at least zero. A figure that is missing or unreadable
fails the check.
"""

import argparse
import sys

CORNERS = ("slow", "fast")
SLACKS = [f"{check}_slack_{corner}" for corner in CORNERS for check in ("setup", "hold")]
ENDS = [f"{check}_ends_below_zero_{corner}" for corner in CORNERS for check in ("setup", "hold")]


def read_figures(path, keys):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unreadable line {line.strip()!r}")
            figures[fields[0]] = fields[1]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise ValueError(f"{path}: figures {missing} are missing")
    try:
        return {key: float(figures[key]) for key in keys}, figures
    except ValueError as error:
        raise ValueError(f"{path}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the flow's final report of the layout")
    parser.add_argument("--nominal", required=True, help="figures of the nominal session")
    parser.add_argument("--bound", nargs="+", required=True, help="figures of the bound sessions")
    args = parser.parse_args()
    faults = []
    try:
        report, _ = read_figures(args.report, SLACKS)
        nominal, nominal_raw = read_figures(args.nominal, SLACKS + ENDS)
        bounds = [(path, *read_figures(path, SLACKS + ENDS)) for path in args.bound]
    except (OSError, ValueError) as error:
        print(f"check_bound: FAIL  {error}")
        return 1

    nominal_mode = nominal_raw.get("mode")
    for key in SLACKS:
        if abs(report[key] - nominal[key]) > 0.05:
            faults.append(f"nominal {key} {nominal[key]:+.1f} ps differs from the flow's report, {report[key]:+.1f} ps")
    print("check_bound: nominal " + ", ".join(f"{key} {nominal[key]:+.1f}" for key in SLACKS))

    for path, bound, raw in bounds:
        label = f"{raw.get('mode', '?')} x{raw.get('late_factor', '?')}/x{raw.get('early_factor', '?')}"
        print(f"check_bound: bound {label}: " + ", ".join(f"{key} {bound[key]:+.1f}" for key in SLACKS)
              + "; ends below zero " + ", ".join(f"{key.replace('_ends_below_zero', '')} {bound[key]:.0f}"
                                                 for key in ENDS))
        if raw.get("late_factor") in (None, "1") and raw.get("early_factor") in (None, "1"):
            faults.append(f"{path}: the session does not bound the coupling")
        for key in ("setup_slack_slow", "hold_slack_fast"):
            if raw.get("mode") == nominal_mode and bound[key] >= nominal[key]:
                faults.append(f"{path}: {key} {bound[key]:+.1f} ps is no worse than nominal, so the factors were not taken")
        for key in SLACKS:
            if bound[key] < 0:
                faults.append(f"{path}: {key} {bound[key]:+.1f} ps with the coupling bounded")
        for key in ENDS:
            if bound[key] > 0:
                faults.append(f"{path}: {bound[key]:.0f} {key.replace('_below_zero', '')} below zero")

    for fault in faults:
        print(f"check_bound: {fault}")
    print(f"check_bound: {'PASS' if not faults else 'FAIL  ' + str(len(faults)) + ' faults'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
