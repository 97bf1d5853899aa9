#!/usr/bin/env python3
"""Banned cells of the late kit in a layout or netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

from late_kit import CELL_NAME, is_banned

DEF_COMPONENTS = re.compile(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", re.MULTILINE | re.DOTALL)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.MULTILINE)
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_instances(path):
    """Instance name and master of every cell, from a DEF's components or a netlist's instances."""
    text = path.read_text()
    if path.suffix == ".def":
        section = DEF_COMPONENTS.search(text)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        instances = [(name, master) for name, master in DEF_COMPONENT.findall(section.group(2))]
        if len(instances) != int(section.group(1)):
            raise ValueError(f"{path}: {len(instances)} components read of {section.group(1)} declared")
    else:
        instances = [(name, master) for master, name in VERILOG_INSTANCE.findall(text)
                     if master not in VERILOG_WORDS]
    if not any("_ASAP7_75t_" in master for _, master in instances):
        raise ValueError(f"{path}: no cell of the kit found")
    return instances


def judge(label, instances, quiet=False):
    """Print the banned masters with their counts, and return the number of banned instances."""
    banned = collections.Counter(master for _, master in instances if is_banned(master))
    if not quiet:
        for master, count in sorted(banned.items()):
            print(f"check_banned: {label}: {count} x {master}")
        verdict = "FAIL" if banned else "PASS"
        print(f"check_banned: {verdict}  {label}: {sum(banned.values())} banned instances of {len(instances)}")
    return sum(banned.values())


def self_test(instances):
    """Give one kit cell its one-third drive and require the count to catch it."""
    index = next((i for i, (_, master) in enumerate(instances)
                  if CELL_NAME.match(master) and CELL_NAME.match(master).group(1) in ("INV", "NAND2", "NOR2")), None)
    if index is None:
        print("check_banned: self-test found no kit cell to spoil")
        return False
    name, master = instances[index]
    function, _, vt = CELL_NAME.match(master).groups()
    spoiled = list(instances)
    spoiled[index] = (name, f"{function}xp33_ASAP7_75t_{vt}")
    caught = judge("self-test", spoiled, quiet=True) == 1
    print(f"check_banned: self-test with {name} as {spoiled[index][1]}: {'caught' if caught else 'MISSED'}")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="DEF or Verilog netlist")
    parser.add_argument("--self-test", action="store_true", help="also check a spoiled copy, which must fail")
    args = parser.parse_args()

    failures = 0
    for path in args.files:
        try:
            instances = read_instances(path)
        except (OSError, ValueError) as error:
            print(f"check_banned: FAIL  {error}")
            failures += 1
            continue
        failures += judge(str(path), instances) > 0
        if args.self_test and not self_test(instances):
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
