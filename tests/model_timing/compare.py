#!/usr/bin/env python3
"""Model against netlist port slacks"""

import argparse
import csv
import sys

FIELDS = ["pin", "direction", "setup_ps", "hold_ps"]


# Read one slack table into {pin: row}
def read(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: header {reader.fieldnames}, expected {FIELDS}")
        rows = {}
        for row in reader:
            for field in ("setup_ps", "hold_ps"):
                if row[field] != "none":
                    row[field] = float(row[field])
            if row["direction"] not in ("input", "output"):
                raise ValueError(f"{path}: {row['pin']} has direction {row['direction']}")
            rows[row["pin"]] = row
    if not rows:
        raise ValueError(f"{path}: no pin")
    return rows


# Judge setup and hold at every pin; differing pin sets, one-sided paths and unread lines fail too
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="slack table of the netlist view")
    parser.add_argument("--model", required=True, help="slack table of the model view")
    parser.add_argument("--allow", type=float, required=True, help="ps of model slack above the netlist view's")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        netlist = read(args.netlist)
        model = read(args.model)
    except (OSError, ValueError, KeyError) as error:
        print(f"model_timing: {args.label}: FAIL  {error}")
        return 1
    faults = []
    if set(netlist) != set(model):
        faults.append(f"pins differ: {sorted(set(netlist) ^ set(model))[:5]}")
    unpathed = []
    for direction in ("input", "output"):
        for field in ("setup_ps", "hold_ps"):
            differences = []
            for pin in sorted(set(netlist) & set(model)):
                if netlist[pin]["direction"] != direction:
                    continue
                pair = (netlist[pin][field], model[pin][field])
                if pair == ("none", "none"):
                    unpathed.append(pin)
                    continue
                if "none" in pair:
                    faults.append(f"{pin} {field}: a path in one view only")
                    continue
                differences.append((pair[1] - pair[0], pin, pair[0], pair[1]))
            if not differences:
                faults.append(f"{direction} {field}: no pin to compare")
                continue
            differences.sort()
            low, high = differences[0], differences[-1]
            over = [entry for entry in differences if entry[0] > args.allow]
            verdict = f"{len(over)} above the allowance of {args.allow:g} ps" if over else "within the allowance"
            for difference, pin, flat, modeled in over[-3:]:
                faults.append(f"{pin} {field}: model {modeled:.2f} ps, netlist {flat:.2f} ps, {difference:+.2f} ps")
            print(f"model_timing: {args.label}: {direction}s {field[:-3]}: model minus netlist {low[0]:+.2f} ({low[1]}) "
                  f"to {high[0]:+.2f} ps ({high[1]}), {len(differences)} pins, {verdict}")
    if unpathed:
        print(f"model_timing: {args.label}: no path in either view through {', '.join(sorted(set(unpathed)))}")
    for fault in faults:
        print(f"model_timing: {args.label}:   {fault}")
    print(f"model_timing: {args.label}: {'PASS' if not faults else 'FAIL'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
