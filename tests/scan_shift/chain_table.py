#!/usr/bin/env python3
"""Scan chain lengths from the stitch log, held against the scan flops of a netlist."""

import argparse
import re
import sys
from pathlib import Path

STITCH_LINE = re.compile(r"^scan_stitch: chain\s+(\d+), (\d+) flops, ", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stitch-log", required=True, help="log of the stitch stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="one hexadecimal length a line, chain 0 first")
    arguments = parser.parse_args()

    try:
        log = Path(arguments.stitch_log).read_text()
        netlist = Path(arguments.netlist).read_text()
    except OSError as error:
        print(f"chain_table: FAIL: {error}")
        return 1

    # Take one length a chain from the log
    lengths = {}
    for match in STITCH_LINE.finditer(log):
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in lengths:
            print(f"chain_table: FAIL: chain {chain} reported twice in {arguments.stitch_log}")
            return 1
        lengths[chain] = length
    if sorted(lengths) != list(range(arguments.chains)):
        print(f"chain_table: FAIL: {arguments.stitch_log} reports chains {sorted(lengths)}, "
              f"not 0 to {arguments.chains - 1}")
        return 1

    # Every scan flop of the netlist must lie on a chain
    flops = len(SCAN_FLOP.findall(netlist))
    total = sum(lengths.values())
    if flops != total:
        print(f"chain_table: FAIL: {arguments.netlist} has {flops} scan flops, the chains hold {total}")
        return 1

    Path(arguments.out).write_text("".join(f"{lengths[chain]:x}\n" for chain in range(arguments.chains)))
    print(f"chain_table: {arguments.chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{total} in all, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
