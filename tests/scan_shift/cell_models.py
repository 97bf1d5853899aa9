#!/usr/bin/env python3
"""Simulation models of the cells that a netlist uses, from Liberty functions."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
EXPRESSION = re.compile(r"^[A-Za-z0-9_!*+^() ]+$")


class Failure(Exception):
    pass


def netlist_masters(path):
    """Each master of the netlist, and whether any of its instances connects a pin."""
    masters = {}
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        connected = match.group(3) not in ("", ")")
        masters[master] = masters.get(master, False) or connected
    return masters


def view_modules(paths):
    modules = {}
    for path in paths:
        for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
            modules[name] = path
    return modules


def read_liberty(path, wanted, cells):
    """Add the pins, flops and clock-gate kind of each wanted cell in one Liberty file."""
    depth = 0
    cell = None
    group = None
    for line in open(path):
        text = re.sub(r'"[^"]*"', lambda m: m.group(0).replace("{", "").replace("}", ""), line)
        stripped = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            cell = None
            if match:
                if match.group(1) in wanted and match.group(1) not in cells:
                    cell = {"pins": {}, "flops": [], "gate": None, "source": path}
                    cells[match.group(1)] = cell
        elif cell is not None and depth == 2:
            match = re.match(r"(pin|ff|latch|statetable|bus)\s*\(([^)]*)\)", stripped)
            group = None
            if match:
                kind, names = match.group(1), match.group(2).replace('"', "")
                if kind == "pin":
                    group = {"name": names.strip()}
                    cell["pins"][group["name"]] = group
                elif kind == "ff":
                    group = {"names": [n.strip() for n in names.split(",")]}
                    cell["flops"].append(group)
                elif kind in ("latch", "bus"):
                    cell["unsupported"] = kind
            match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", stripped)
            if match:
                cell["gate"] = match.group(1)
        elif cell is not None and depth == 3 and group is not None:
            match = re.match(r"(direction|function|next_state|clocked_on|clear|preset|clock_gate_\w+_pin)\s*:\s*"
                             r"\"?([^\";]*)\"?\s*;", stripped)
            if match:
                group[match.group(1)] = match.group(2).strip()
        depth += text.count("{") - text.count("}")


def verilog_expression(function, cell_name):
    if not EXPRESSION.match(function):
        raise Failure(f"{cell_name}: unparsed function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def ports_of(cell):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")
    return inputs, outputs


def clock_gate_model(name, cell):
    """Latch the enables while the clock is low and pass the clock while the latch holds 1."""
    if cell["gate"] != "latch_posedge_precontrol":
        raise Failure(f"{name}: clock gate kind {cell['gate']} has no model")
    roles = {}
    for pin_name, pin in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if pin.get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin_name
    if set(roles) != {"clock", "enable", "test", "out"}:
        raise Failure(f"{name}: clock gate pins not found ({roles})")
    inputs, outputs = ports_of(cell)
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    lines += ["  reg enable_latched;",
              f"  always @({roles['clock']} or {roles['enable']} or {roles['test']})",
              f"    if (!{roles['clock']}) enable_latched = {roles['enable']} | {roles['test']};",
              f"  assign {roles['out']} = {roles['clock']} & enable_latched;",
              "endmodule"]
    return lines


def cell_model(name, cell):
    if "unsupported" in cell:
        raise Failure(f"{name}: Liberty group {cell['unsupported']} has no model")
    if cell["gate"]:
        return clock_gate_model(name, cell)
    inputs, outputs = ports_of(cell)
    if not outputs:
        raise Failure(f"{name}: no output pin in {cell['source']}")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]

    # Flops update by nonblocking assignment, so that a zero-delay clock tree cannot race the data
    for flop in cell["flops"]:
        if "clear" in flop or "preset" in flop:
            raise Failure(f"{name}: flop with clear or preset has no model")
        clock = flop.get("clocked_on", "")
        if not re.fullmatch(r"!?\w+", clock) or "next_state" not in flop:
            raise Failure(f"{name}: unparsed flop {flop}")
        state, inverse = (flop["names"] + [None])[:2]
        lines.append(f"  reg {state};")
        lines.append(f"  always @({'negedge' if clock.startswith('!') else 'posedge'} {clock.lstrip('!')}) "
                     f"{state} <= {verilog_expression(flop['next_state'], name)};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise Failure(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--view", nargs="*", default=[], help="own models that take the place of Liberty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        masters = netlist_masters(arguments.netlist)
        views = view_modules(arguments.view)
        wanted = set(masters) - set(views)
        cells = {}
        for path in arguments.lib:
            read_liberty(path, wanted, cells)

        # Write a model of each master, or an empty module for a physical cell with no pins
        lines = [f"// generated by tests/scan_shift/cell_models.py from {arguments.netlist}; do not edit", ""]
        empty = []
        for name in sorted(wanted):
            if name in cells:
                lines += cell_model(name, cells[name]) + [""]
            elif not masters[name]:
                lines += [f"module {name} ();", "endmodule", ""]
                empty.append(name)
            else:
                raise Failure(f"{name}: in no Liberty file and no view")
        Path(arguments.out).write_text("\n".join(lines))
    except (OSError, Failure) as error:
        print(f"cell_models: FAIL: {error}")
        return 1

    gates = sum(1 for name in cells if cells[name]["gate"])
    flops = sum(1 for name in cells if cells[name]["flops"])
    print(f"cell_models: {len(masters)} masters, {len(cells)} from Liberty ({flops} flops, {gates} clock gates), "
          f"{len(set(masters) & set(views))} from views, {len(empty)} without pins, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
