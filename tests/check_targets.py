#!/usr/bin/env python3
"""Layout targets of the specification that sign-off does not measure."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.5
REPORT_LINE = re.compile(r"report: (\w+) (-?[0-9]+(?:\.[0-9]+)?)")
FLOORPLAN_LINE = re.compile(r"floorplan: core .*, utilization (-?[0-9.]+)%$")
CLOCK_CHECK = Path(__file__).with_name("check_clock.py")


def read_report(path):
    """Figures of the 'report: NAME VALUE' lines, which must all parse."""
    figures = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("report: "):
            continue
        match = REPORT_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        figures[match.group(1)] = float(match.group(2))
    if not figures:
        raise ValueError(f"{path}: no report lines")
    return figures


def read_floorplan(path):
    found = [FLOORPLAN_LINE.match(line.strip()) for line in open(path) if line.startswith("floorplan: core ")]
    if len(found) != 1 or found[0] is None:
        raise ValueError(f"{path}: no single parsed 'floorplan: core ... utilization N%' line")
    return float(found[0].group(1))


def read_targets(path):
    text = " ".join(Path(path).read_text().split())
    slvt = re.search(r"SLVT on the paths that need it, at most (\d+)% of cells", text)
    utilization = re.search(r"fill (\d+)% of the core", text)
    if not slvt or not utilization:
        raise ValueError(f"{path}: the SLVT share or the core utilization is missing")
    return {"slvt": float(slvt.group(1)), "utilization": float(utilization.group(1))}


def judge(report, floorplan, spec, clock_options, work, quiet=False):
    """Print each target with its value and verdict, and return the number of failures."""
    def say(text):
        if not quiet:
            print(text)

    try:
        figures = read_report(report)
        utilization = read_floorplan(floorplan)
        targets = read_targets(spec)
        missing = [name for name in ("cells", "slvt_share_pct") if name not in figures]
        if missing:
            raise ValueError(f"{report}: no {', '.join(missing)}")
    except (OSError, ValueError) as error:
        say(f"check_targets: FAIL: {error}")
        return 1

    failures = 0
    rows = [
        ("SLVT share of cells", f"at most {targets['slvt']:.0f}%", f"{figures['slvt_share_pct']:.1f}% of "
         f"{figures['cells']:.0f}", figures["slvt_share_pct"] <= targets["slvt"]),
        ("utilization at the floorplan", f"{targets['utilization']:.0f}% +/- {UTILIZATION_TOLERANCE}",
         f"{utilization:.2f}%", abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE),
    ]
    for target, bound, value, passed in rows:
        say(f"check_targets: {'pass' if passed else 'FAIL'}  {target}: {value}, target {bound}")
        failures += not passed

    # Judge the clock tree with the clock check, on the same figures
    figure_file = Path(work) / "clock_figures.txt"
    figure_file.write_text("".join(f"{name} {value}\n" for name, value in figures.items()))
    clock = subprocess.run([sys.executable, str(CLOCK_CHECK), "--report", str(figure_file), "--spec", spec,
                            *clock_options], capture_output=True, text=True)
    for line in (clock.stdout + clock.stderr).splitlines():
        say(f"check_targets:   {line}")
    passed = clock.returncode == 0 and "check_clock: PASS" in clock.stdout
    say(f"check_targets: {'pass' if passed else 'FAIL'}  clock skew, insertion and macro lead: {CLOCK_CHECK.name}")
    failures += not passed
    return failures


def self_test(report, floorplan, spec, clock_options, work):
    """Spoil copies of the reports in five ways and require each to be caught."""
    text = Path(report).read_text()
    plan = Path(floorplan).read_text()
    targets = read_targets(spec)
    slvt_over = f"report: slvt_share_pct {targets['slvt'] + 0.5:.1f}"
    utilization_off = f"utilization {targets['utilization'] + 2 * UTILIZATION_TOLERANCE:.2f}%"
    spoiled = {
        "an SLVT share over the limit": (re.sub(r"(?m)^report: slvt_share_pct .*$", slvt_over, text), plan),
        "a missing SLVT line": (re.sub(r"(?m)^report: slvt_share_pct .*\n", "", text), plan),
        "an unparsed value": (re.sub(r"(?m)^report: cells .*$", "report: cells n/a", text), plan),
        "a floorplan utilization off target": (text, re.sub(r"utilization [0-9.]+%", utilization_off, plan)),
        "a clock skew over the limit": (re.sub(r"(?m)^report: clock_skew_slow .*$", "report: clock_skew_slow 999.0",
                                               text), plan),
    }
    # A spoil counts as caught only where the reports as they are pass, so that a failure is the spoil's
    if judge(report, floorplan, spec, clock_options, work, quiet=True) > 0:
        print("check_targets: self-test: the reports fail as they are, so no spoil can be judged")
        return False
    caught = 0
    for label, (spoiled_report, spoiled_plan) in spoiled.items():
        report_copy = Path(work) / "spoiled_report.log"
        plan_copy = Path(work) / "spoiled_floorplan.log"
        report_copy.write_text(spoiled_report)
        plan_copy.write_text(spoiled_plan)
        found = spoiled_report != text or spoiled_plan != plan
        failed = found and judge(str(report_copy), str(plan_copy), spec, clock_options, work, quiet=True) > 0
        print(f"check_targets: self-test with {label}: {'caught' if failed else 'NOT caught'}")
        caught += failed
    return caught == len(spoiled)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="log of the final report, with 'report: NAME VALUE' lines")
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan stage")
    parser.add_argument("--spec", required=True, help="the specification")
    parser.add_argument("--work", required=True, help="folder for the figure files")
    parser.add_argument("--max-skew", help="passed to the clock check")
    parser.add_argument("--max-insertion", help="passed to the clock check")
    parser.add_argument("--sdc", required=True, help="the constraints, passed to the clock check")
    parser.add_argument("--period", required=True, help="the flow's clock period in ps, passed to the clock check")
    parser.add_argument("--self-test", action="store_true", help="first require spoiled copies to fail")
    arguments = parser.parse_args()

    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    clock_options = ["--sdc", arguments.sdc, "--period", arguments.period]
    for option, value in (("--max-skew", arguments.max_skew), ("--max-insertion", arguments.max_insertion)):
        if value is not None:
            clock_options += [option, value]
    if arguments.self_test:
        try:
            passed = self_test(arguments.report, arguments.floorplan_log, arguments.spec, clock_options,
                               arguments.work)
        except (OSError, ValueError) as error:
            print(f"check_targets: FAIL: {error}")
            return 1
        if not passed:
            print("check_targets: FAIL: the self-test missed a spoiled report")
            return 1

    failures = judge(arguments.report, arguments.floorplan_log, arguments.spec, clock_options, arguments.work)
    if failures:
        print(f"check_targets: FAIL: {failures} targets missed or unread")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
