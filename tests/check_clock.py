#!/usr/bin/env python3
"""Clock tree check of the final layout report against the specification."""

import argparse
import re
import sys

CORNERS = ("slow", "fast")

# Lead of the macros over the registers, as the specification gives it ("about 50 ps")
LEAD_TOLERANCE_PS = 15.0


def read_figures(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_specification(path):
    with open(path) as document:
        text = " ".join(document.read().split())
    section = re.search(r"Clocks, reset and modes -+ (.*?) [A-Z][a-z]+ -{4,}", text)
    if not section:
        raise ValueError(f"{path}: no section 'Clocks, reset and modes'")
    clocks = section.group(1)
    facts = {}
    period = re.search(r"``clk``, (\d+) ps, uncertainty", clocks)
    lead = re.search(r"macros are clocked about (\d+) ps ahead of the registers", clocks)
    if not period or not lead:
        raise ValueError(f"{path}: the clock period or the macro lead is missing from 'Clocks, reset and modes'")
    facts["period"] = float(period.group(1))
    facts["lead"] = float(lead.group(1))
    skew = re.search(r"skew (?:of )?at most (\d+) ps", clocks)
    insertion = re.search(r"insertion delay (?:of )?at most (\d+) ps", clocks)
    facts["skew"] = float(skew.group(1)) if skew else None
    facts["insertion"] = float(insertion.group(1)) if insertion else None
    return facts


# Clock periods of the constraints: every create_clock on the clk port
def read_constraint_periods(path):
    with open(path) as constraints:
        periods = [float(found) for found in
                   re.findall(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s+\[get_ports clk\]", constraints.read())]
    if not periods:
        raise ValueError(f"{path}: no create_clock on the clk port")
    return periods


# Judge the figures against the limits, returning the failures
def judge(figures, facts, limits, period, constraint_periods, quiet=False):
    failures = []
    if facts["period"] != period:
        failures.append(f"the specification's period {facts['period']:.0f} ps differs from the flow's {period:.0f} ps")
    if period not in constraint_periods:
        failures.append(f"no clock of {period:.0f} ps in the constraints, only {constraint_periods}")
    for corner in CORNERS:
        needed = [f"clock_skew_{corner}", f"clock_insertion_max_{corner}", f"clock_insertion_mean_{corner}",
                  f"macro_lead_min_{corner}", f"macro_lead_mean_{corner}", f"macro_lead_max_{corner}"]
        missing = [name for name in needed if name not in figures]
        if missing:
            failures.append(f"{corner}: report lacks {', '.join(missing)}")
            continue
        skew = figures[f"clock_skew_{corner}"]
        insertion = figures[f"clock_insertion_max_{corner}"]
        lead_low = figures[f"macro_lead_min_{corner}"]
        lead_mean = figures[f"macro_lead_mean_{corner}"]
        lead_high = figures[f"macro_lead_max_{corner}"]
        if not quiet:
            print(f"check_clock: {corner}: skew {skew:.1f} ps, insertion {figures[f'clock_insertion_mean_{corner}']:.1f} "
                  f"mean and {insertion:.1f} max, macro lead {lead_mean:.1f} mean, {lead_low:.1f} to {lead_high:.1f} ps")
        if skew > limits["skew"][0]:
            failures.append(f"{corner}: skew {skew:.1f} ps over {limits['skew'][0]:.0f}")
        if insertion > limits["insertion"][0]:
            failures.append(f"{corner}: insertion {insertion:.1f} ps over {limits['insertion'][0]:.0f}")
        # Every macro must lead at every corner, or its input hold loses the margin the lead gives.
        if lead_low <= 0:
            failures.append(f"{corner}: a macro is clocked {-lead_low:.1f} ps after the registers")
        if corner == "slow" and abs(lead_mean - facts["lead"]) > LEAD_TOLERANCE_PS:
            failures.append(f"slow: mean macro lead {lead_mean:.1f} ps, not within {LEAD_TOLERANCE_PS:.0f} ps "
                            f"of {facts['lead']:.0f}")
    return failures


# Spoil copies of the inputs and require each to fail
def self_test(figures, facts, limits, period, constraint_periods):
    cases = {
        "skew above its limit": (dict(figures, clock_skew_slow=limits["skew"][0] + 0.1), facts, constraint_periods),
        "a macro clocked after the registers": (dict(figures, macro_lead_min_fast=-0.1), facts, constraint_periods),
        "a figure missing": ({name: value for name, value in figures.items() if name != "clock_insertion_max_fast"},
                             facts, constraint_periods),
        "another period in the specification": (figures, dict(facts, period=period + 1), constraint_periods),
        "another period in the constraints": (figures, facts, [value + 1 for value in constraint_periods]),
    }
    for label, (spoiled, spoiled_facts, spoiled_periods) in cases.items():
        failures = judge(spoiled, spoiled_facts, limits, period, spoiled_periods, quiet=True)
        if not failures:
            print(f"check_clock: FAIL: self-test passed a copy with {label}")
            return False
        print(f"check_clock: self-test: {label} fails as it must ({failures[0]})")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="final layout report, one figure a line")
    parser.add_argument("--spec", required=True, help="the specification")
    parser.add_argument("--sdc", required=True, help="the constraints")
    parser.add_argument("--period", type=float, required=True, help="the flow's clock period in ps")
    parser.add_argument("--max-skew", type=float, help="register skew limit in ps where the specification gives none")
    parser.add_argument("--max-insertion", type=float,
                        help="insertion delay limit in ps where the specification gives none")
    parser.add_argument("--self-test", action="store_true", help="also judge spoiled copies, which must fail")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.report)
        facts = read_specification(arguments.spec)
        constraint_periods = read_constraint_periods(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"check_clock: FAIL: {error}")
        return 1

    limits = {}
    for name, given in (("skew", arguments.max_skew), ("insertion", arguments.max_insertion)):
        if facts[name] is not None:
            limits[name] = (facts[name], "specification")
        elif given is not None:
            limits[name] = (given, "command line")
        else:
            print(f"check_clock: FAIL: no {name} limit in the specification or on the command line")
            return 1
    print(f"check_clock: period {facts['period']:.0f} ps in the specification, {arguments.period:.0f} ps in the flow, "
          f"{', '.join(f'{value:.0f}' for value in constraint_periods)} ps in the constraints; mean macro lead "
          f"{facts['lead']:.0f} ps +/- {LEAD_TOLERANCE_PS:.0f} at slow, skew at most {limits['skew'][0]:.0f} ps "
          f"({limits['skew'][1]}), insertion at most {limits['insertion'][0]:.0f} ps ({limits['insertion'][1]})")

    if arguments.self_test and not self_test(figures, facts, limits, arguments.period, constraint_periods):
        return 1
    failures = judge(figures, facts, limits, arguments.period, constraint_periods)
    for failure in failures:
        print(f"check_clock: FAIL: {failure}")
    if failures:
        return 1
    print("check_clock: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
