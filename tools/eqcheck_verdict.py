#!/usr/bin/env python3
"""Read the verdict of an equivalence job folder and hold it to the expected one.

Exit 0 only when report.json exists, can be read and gives the expected verdict: EQUIVALENT for
--expect equal, NOT-EQUIVALENT for --expect different. Any other verdict, a missing report or one
that cannot be read fails, so a crash or a time-out of the job never counts as the expected result.
"""

import argparse
import json
import sys
from pathlib import Path

VERDICTS = {"equal": "EQUIVALENT", "different": "NOT-EQUIVALENT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("job", help="job folder holding report.json")
    parser.add_argument("--expect", choices=sorted(VERDICTS), required=True)
    args = parser.parse_args()
    report = Path(args.job) / "report.json"
    try:
        data = json.loads(report.read_text())
        verdict = data["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"eqcheck verdict: FAIL  {report} cannot be read ({error})")
        return 1
    why = str(data.get("why", "")).strip()
    expected = VERDICTS[args.expect]
    ok = verdict == expected
    print(f"eqcheck verdict: {'PASS' if ok else 'FAIL'}  {verdict} (expected {expected})" + (f": {why}" if why else ""))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
