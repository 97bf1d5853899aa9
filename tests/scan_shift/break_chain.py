#!/usr/bin/env python3
"""Copy of a netlist with one scan flop taken out of its chain, as a bad input for the scan shift test."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out", help="may be the netlist itself")
    parser.add_argument("--skip", type=int, default=1000, help="index of the flop to take out, in netlist order")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"break_chain: FAIL: {error}")
        return 1

    # Find each scan flop's pins
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(2))}
        flops.append((match.group(1), pins, match))
    driven_by = {pins.get("QN"): name for name, pins, _ in flops}
    if len(flops) <= arguments.skip:
        print(f"break_chain: FAIL: {len(flops)} scan flops, none at index {arguments.skip}")
        return 1

    # Feed the successor of the first flop from the index on that drives a scan input directly
    readers = {pins.get("SI"): (name, pins, match) for name, pins, match in flops}
    found = next(((flop, readers[flop[1].get("QN")]) for flop in flops[arguments.skip:]
                  if flop[1].get("QN") in readers), None)
    if found is None:
        print(f"break_chain: FAIL: no scan flop from index {arguments.skip} on drives a scan input directly")
        return 1
    (skipped, skipped_pins, _), successor = found
    name, pins, match = successor
    body = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _:
                  f".SI({skipped_pins['SI']} )", match.group(0))
    if body == match.group(0):
        print(f"break_chain: FAIL: SI of {name} not rewritten")
        return 1
    Path(arguments.out).write_text(text[:match.start()] + body + text[match.end():])
    print(f"break_chain: {name.strip()} now shifts from {skipped_pins['SI']}, past {skipped.strip()} "
          f"(after {driven_by.get(skipped_pins['SI'], 'a scan input').strip()}), in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
