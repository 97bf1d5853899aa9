#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one instance changed to another cell of the same pins.

The copy is the bad input of the equivalence self-test: the proof of the routed netlist against the
RTL must find it different. The first instance of --from becomes --to, and the instance's name is
printed, so that the change can be found in the copy.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("out", help="the changed copy")
    parser.add_argument("--from", dest="old", default="AND2x2_ASAP7_75t_L", help="cell of the instance to change")
    parser.add_argument("--to", dest="new", default="OR2x2_ASAP7_75t_L", help="cell that it becomes")
    args = parser.parse_args()
    text = open(args.netlist).read()
    match = re.search(r"^(\s*)%s(\s+)(\S+)(\s*\()" % re.escape(args.old), text, re.MULTILINE)
    if not match:
        print(f"break_netlist: no instance of {args.old} in {args.netlist}")
        return 1
    changed = text[:match.start()] + match.group(1) + args.new + match.group(2) + match.group(3) + match.group(4) \
        + text[match.end():]
    if changed == text:
        print("break_netlist: the copy equals the netlist")
        return 1
    open(args.out, "w").write(changed)
    print(f"break_netlist: instance {match.group(3)} changed from {args.old} to {args.new} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
