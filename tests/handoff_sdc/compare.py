#!/usr/bin/env python3
"""Stand-alone SDC timing against sign-off and the project constraints"""

import argparse
import json
import re
import sys
from pathlib import Path

ALLOW_PS = 1.0
SIDES = ("setup", "hold")
GROUPS = ("all", "input", "output")
# The corner at which each side must reproduce sign-off, and the corners only recorded
JUDGED = {"setup": "SS", "hold": "FF"}
RECORDED = {"setup": ("TT", "FF"), "hold": ("SS", "TT")}

FIGURE = r"(-?\d+\.\d+) (\S+)"
TIMED = re.compile(rf"^time_alone: (\w+) (SS|TT|FF) (setup|hold) all {FIGURE} input {FIGURE} output {FIGURE}$")
OPEN = re.compile(r"^time_alone: (\w+) (SS|TT|FF) unconstrained check_setup (\d+) ends (\d+)$")
DONE = re.compile(r"^time_alone: (\w+) (SS|TT|FF) done in \d+ s$")
OTHER = re.compile(r"^time_alone: \w+ (SS|TT|FF) (read|unconstrained) ")
REFERENCE = re.compile(rf"^handoff_sdc: (\w+) (SS|FF) reference (setup|hold) input {FIGURE} output {FIGURE}$")
MAX_DELAY = re.compile(r"^set_input_delay (\S+) -clock clk -max \[get_ports (\{[^}]+\}|\S+)\]$")


# Read one session's figures: {"open": (check_setup, ends), "setup": {group: (ps, pin)}, "hold": ...}
def read_timed(path, mode, corner):
    figures = {}
    done = False
    for line in Path(path).read_text().splitlines():
        if not line.startswith("time_alone: "):
            continue
        if not line.startswith(f"time_alone: {mode} {corner} "):
            raise ValueError(f"{path}: a line of another session: {line}")
        if match := TIMED.match(line):
            values = match.groups()[3:]
            figures[match.group(3)] = {group: (float(values[2 * at]), values[2 * at + 1]) for at, group in enumerate(GROUPS)}
        elif match := OPEN.match(line):
            figures["open"] = (int(match.group(3)), int(match.group(4)))
        elif DONE.match(line):
            done = True
        elif not OTHER.match(line):
            raise ValueError(f"{path}: unparsed line: {line}")
    missing = [key for key in ("open",) + SIDES if key not in figures]
    if missing or not done:
        raise ValueError(f"{path}: {mode} {corner} has no {', '.join(missing) or 'end'} line")
    return figures


# Read the project constraints' port figures at SS and FF: {(mode, corner): {side: {group: (ps, pin)}}}
def read_reference(folder, modes):
    reference = {}
    for mode in modes:
        for corner in ("SS", "FF"):
            path = Path(folder) / f"measure_{mode}_{corner}.log"
            found = {}
            for line in path.read_text().splitlines():
                if match := REFERENCE.match(line):
                    values = match.groups()[3:]
                    found[match.group(3)] = {"input": (float(values[0]), values[1]), "output": (float(values[2]), values[3])}
            if set(found) != set(SIDES):
                raise ValueError(f"{path}: no reference setup and hold lines")
            reference[mode, corner] = found
    return reference


# Read sign-off's worst slack per mode, corner and side, in ps
def read_signoff(path, modes, corners):
    report = json.loads(Path(path).read_text())
    slack = report.get("checks", {}).get("slack")
    if not slack:
        raise ValueError(f"{path}: no slack check")
    figures = slack.get("figures", {})
    signoff = {}
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                name = f"{side}_slack_{mode}_{corner}_ns"
                if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
                    raise ValueError(f"{path}: no figure {name} in the slack check")
                signoff[mode, corner, side] = figures[name]["value"] * 1000
    return signoff


# Match a port name to an SDC pattern, whose brackets are literal
def named(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


# Write the two spoiled copies of a functional file for the self-test
def spoil(args):
    lines = Path(args.spoil).read_text().splitlines()
    kept = [line for line in lines if not re.match(r"^set_input_delay .*\[get_ports \{ref_valid ref_data\[\*\]\}\]$", line)]
    if len(lines) - len(kept) != 2:
        raise ValueError(f"{args.spoil}: {len(lines) - len(kept)} input delay lines of the reference port, expected 2")
    Path(args.open).write_text("\n".join(kept) + "\n")
    print(f"handoff_sdc: {args.open}: the reference port's {len(lines) - len(kept)} input delay lines removed")
    port = read_reference(args.measured, ["func"])["func", "SS"]["setup"]["input"][1]
    moved = 0
    for at, line in enumerate(lines):
        match = MAX_DELAY.match(line)
        patterns = match.group(2).strip("{}").split() if match else []
        if any(named(pattern, port) for pattern in patterns):
            lines[at] = line.replace(f" {match.group(1)} ", f" {float(match.group(1)) + 5:.1f} ", 1)
            print(f"handoff_sdc: {args.moved}: input -max of {port} moved from {match.group(1)} to {float(match.group(1)) + 5:.1f} ps")
            moved += 1
    if moved != 1:
        raise ValueError(f"{args.spoil}: {moved} input -max lines name {port}, expected 1")
    Path(args.moved).write_text("\n".join(lines) + "\n")


# Format ps with a sign, without a negative zero
def signed(value):
    text = f"{value:+.1f}"
    return "+0.0" if text == "-0.0" else text


# Print one judged or recorded figure; return whether it failed
def judge(verdict, text):
    print(f"handoff_sdc: {verdict:7}{text}")
    return verdict == "FAIL"


# Judge every mode
def compare(args):
    corners = args.corners
    signoff = read_signoff(args.report, args.modes, corners)
    reference = read_reference(args.measured, args.modes)
    timed = {}
    for mode in args.modes:
        for corner in corners:
            timed[mode, corner] = read_timed(Path(args.timed) / f"{mode}_{corner}.log", mode, corner)
            print(f"handoff_sdc: read {mode} {corner}")
    failed = 0
    items = 0
    for mode in args.modes:
        for corner in corners:
            counted, ends = timed[mode, corner]["open"]
            items += 1
            failed += judge("PASS" if counted == 0 and ends == 0 else "FAIL",
                            f"unconstrained {mode} {corner}: {counted} by check_setup, {ends} checked ends without a setup requirement")
        for side in SIDES:
            corner = JUDGED[side]
            if corner not in corners:
                continue
            alone, pin = timed[mode, corner][side]["all"]
            off = alone - signoff[mode, corner, side]
            items += 1
            failed += judge("PASS" if abs(off) <= ALLOW_PS else "FAIL",
                            f"{side} {mode} {corner}: alone {signed(alone)} ps ({pin}), sign-off {signed(signoff[mode, corner, side])} ps, "
                            f"off {signed(off)} ps against {ALLOW_PS:g} ps")
            # Judge the port paths against the project constraints in functional mode only
            # In shift mode the project constraints hold scan_en at the port, so the timer picks their reference
            # register with the gated registers unclocked, and its port figures are recorded only.
            for group in ("input", "output"):
                alone, pin = timed[mode, corner][side][group]
                project, project_pin = reference[mode, corner][side][group]
                off = alone - project
                text = (f"{group} {side} {mode} {corner}: alone {signed(alone)} ps ({pin}), project constraints {signed(project)} ps "
                        f"({project_pin}), off {signed(off)} ps")
                if mode == "func":
                    items += 1
                    failed += judge("PASS" if abs(off) <= ALLOW_PS else "FAIL", f"{text} against {ALLOW_PS:g} ps")
                else:
                    judge("record", text)
        # Record the other corners
        for side in SIDES:
            for corner in RECORDED[side]:
                if corner not in corners:
                    continue
                alone, pin = timed[mode, corner][side]["all"]
                judge("record", f"{side} {mode} {corner}: alone {signed(alone)} ps ({pin}), sign-off {signed(signoff[mode, corner, side])} ps, "
                                f"off {signed(alone - signoff[mode, corner, side])} ps")
                if (mode, corner) not in reference:
                    continue
                for group in ("input", "output"):
                    alone, pin = timed[mode, corner][side][group]
                    project, project_pin = reference[mode, corner][side][group]
                    judge("record", f"{group} {side} {mode} {corner}: alone {signed(alone)} ps ({pin}), project constraints "
                                    f"{signed(project)} ps ({project_pin}), off {signed(alone - project)} ps")
    print(f"handoff_sdc: {'FAIL' if failed else 'PASS'}  {items - failed} of {items} items passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", help="sign-off's report.json of the hand-off layout")
    parser.add_argument("--measured", required=True, help="folder of the measuring logs of flow/handoff_sdc.tcl")
    parser.add_argument("--timed", help="folder of the logs of tests/handoff_sdc/time_alone.tcl, MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--spoil", help="a functional SDC to spoil for the self-test, instead of a comparison")
    parser.add_argument("--open", help="spoiled copy without the reference port's input delays")
    parser.add_argument("--moved", help="spoiled copy with the worst input path's -max number 5 ps later")
    args = parser.parse_args()
    try:
        if args.spoil:
            if not (args.open and args.moved):
                raise ValueError("--spoil needs --open and --moved")
            spoil(args)
            return 0
        if not (args.report and args.timed):
            raise ValueError("a comparison needs --report and --timed")
        return compare(args)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"handoff_sdc: FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
