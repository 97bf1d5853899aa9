#!/usr/bin/env python3
"""Port net parasitics for the harness"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = "u_dmvr"
THROUGH = ("clk", "scan_en")


# Read the block's name map, units and the networks of the nets that cross its ports
def read_block(path, ports):
    header = []
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for raw in spef:
            line = raw.strip()
            if not line:
                continue
            if section is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                header.append(line)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                current = None
                if name in ports:
                    current = {"key": key, "total": float(total), "conn": [], "cap": [], "res": []}
                    nets[name] = current
                section = "conn"
            elif line in ("*CONN", "*CAP", "*RES"):
                section = line[1:].lower()
            elif line.startswith("*END"):
                current = None
                section = "nets"
            elif section == "map":
                key, name = line.split(maxsplit=1)
                names[key] = name
            elif current is not None and section in ("conn", "cap", "res"):
                current[section].append(line.split())
    if not any(line.startswith("*C_UNIT") for line in header):
        raise ValueError(f"{path}: no *C_UNIT line")
    return header, names, nets


# Rename one node of a port net into the harness
# The port itself becomes the harness register's pin, the net's own nodes the harness net's, and the
# block's cell pins keep their names under the block's instance.
def rename(node, name, key, names, harness_net, harness_pin):
    if node.replace("\\", "") == name:
        return harness_pin
    owner, _, pin = node.rpartition(":")
    if owner == key:
        return f"{harness_net}:{pin}"
    if owner.startswith("*") and owner in names:
        return f"{INSTANCE}/{names[owner]}:{pin}"
    raise ValueError(f"net {name}: node {node} cannot be placed in the harness")


# Write one harness net: ground capacitance at each node, coupling grounded at this net's own node
# Harness pins beyond the block's network (the registers that share the clock net, and a launch register's
# own D) are tied to the driving node with a negligible resistance.
def write_net(name, net, names, harness_net, port_node, head, taps):
    lines = [f"*D_NET {harness_net} {net['total']:.6g}", "*CONN"] + head
    lines += [f"*I {tap} I" for tap in taps]
    for entry in net["conn"]:
        if entry[0] == "*I":
            lines.append(f"*I {rename(entry[1], name, net['key'], names, harness_net, port_node)} {entry[2]}")
    pins = {entry[1] for entry in net["conn"] if entry[0] == "*I"}
    grounds = {}
    for entry in net["cap"]:
        nodes, value = entry[1:-1], float(entry[-1])
        if len(nodes) == 1:
            node = nodes[0]
        else:
            ours = [node for node in nodes if node.replace("\\", "") == name or node.rpartition(":")[0] == net["key"]
                    or node in pins]
            if not ours:
                raise ValueError(f"net {name}: coupling entry {' '.join(entry)} has no node on the net")
            node = ours[0]
        renamed = rename(node, name, net["key"], names, harness_net, port_node)
        grounds[renamed] = grounds.get(renamed, 0.0) + value
    lines.append("*CAP")
    for number, (node, value) in enumerate(grounds.items(), start=1):
        lines.append(f"{number} {node} {value:.6g}")
    lines.append("*RES")
    resistance = 0.0
    number = 0
    for number, entry in enumerate(net["res"], start=1):
        first, second = (rename(node, name, net["key"], names, harness_net, port_node) for node in entry[1:3])
        lines.append(f"{number} {first} {second} {entry[3]}")
        resistance += float(entry[3])
    for offset, tap in enumerate(taps, start=number + 1):
        lines.append(f"{offset} {port_node} {tap} 0.001")
    lines.append("*END")
    return lines, resistance


# Read the harness: the net that meets each port bit of the block, the pin that drives or takes it, the
# registers on the block's clock net, and the clock net's driver
# Each input is driven by its launch register's QN, or by the driving cell <bit>_drv where there is one,
# and each output is taken by its capture register's D. The block's clock comes from the clk port, which
# the harness registers share, or from clk_drv, which drives the block alone.
# A launch register without a driving cell feeds its QN back to its own D, which loads the port net too:
# that pin is tied to the driving node, as the registers on the clock are, since a pin left out of a net's
# parasitics carries no load in the timer.
def read_harness(path, harness):
    instance = re.search(rf"\b\w+ {INSTANCE} \((.*?)\);", harness, re.DOTALL)
    if not instance:
        raise ValueError(f"{path}: no instance {INSTANCE}")
    connections = dict(re.findall(r"\.(\w+)\((\w+)\)", instance.group(1)))
    missing = [port for port in THROUGH if port not in connections]
    if missing:
        raise ValueError(f"{path}: {INSTANCE} has no connection for {missing}")
    widths = {net: int(high) + 1 for high, net in re.findall(r"wire \[(\d+):0\] (\w+);", harness)}
    nets = {port: connections[port] for port in THROUGH}
    pins = {}
    for port, net in connections.items():
        if port in THROUGH:
            continue
        side = net.split("_")[0]
        if side not in ("launch", "capture") or net != f"{side}_{port}":
            raise ValueError(f"{path}: port {port} meets net {net}")
        indices = range(widths[net]) if net in widths else [None]
        for index in indices:
            bit = port if index is None else f"{port}[{index}]"
            cell = net if index is None else f"{net}_{index}"
            if side == "capture":
                pin = (f"{cell}_reg:D", "I", [])
            elif f" {cell}_drv (" in harness:
                pin = (f"{cell}_drv:Y", "O", [])
            else:
                pin = (f"{cell}_reg:QN", "O", [f"{cell}_reg:D"])
            if f" {pin[0].split(':')[0]} (" not in harness:
                raise ValueError(f"{path}: no instance {pin[0].split(':')[0]} for {bit}")
            nets[bit] = net if index is None else f"{net}[{index}]"
            pins[bit] = pin
    if not pins:
        raise ValueError(f"{path}: no launch or capture net found")
    registers = re.findall(r"\b(\w+_reg) \(\.CLK\(clk\)", harness)
    if len(registers) != len(pins):
        raise ValueError(f"{path}: {len(registers)} registers on the clock port for {len(pins)} port nets")
    # The registers share the block's clock net unless a clock driver feeds the block alone
    if " clk_drv (" in harness:
        if connections["clk"] != "clk_block":
            raise ValueError(f"{path}: clk_drv does not drive the block's clock pin alone")
        return nets, pins, [], (["*I clk_drv:Y O"], "clk_drv:Y")
    return nets, pins, registers, (["*P clk I"], "clk")


# The harness pins on each net, the block's excepted: {net: {instance:pin}}
def harness_pins(harness):
    found = {}
    for instance, body in re.findall(r"^\s*\w+ (\w+) \((.*?)\);", harness, re.MULTILINE | re.DOTALL):
        if instance == INSTANCE:
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            found.setdefault(net.strip(), set()).add(f"{instance}:{pin}")
    return found


# Every harness pin on a port net must be a node of the network written for it, since a pin left out
# carries no load in the timer
def check_pins(harness_net, net_lines, found):
    written = {line.split()[1] for line in net_lines if line.startswith("*I ")}
    missing = sorted(found.get(harness_net, set()) - written)
    if missing:
        raise ValueError(f"net {harness_net}: harness pins {missing[:3]} are not in its network")


# Parasitics read under the block's instance are not used on a net that crosses a port, because the
# timer looks them up on the harness net. Each port net's network, the clock's and scan_en's included,
# is written for the harness net instead.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="the block's parasitics")
    parser.add_argument("--harness", required=True, help="harness netlist, for the nets it drives into the block")
    parser.add_argument("--out", required=True, help="parasitics of the harness nets")
    args = parser.parse_args()
    try:
        harness = Path(args.harness).read_text()
        nets, pins, clocked, clock_head = read_harness(args.harness, harness)
        found = harness_pins(harness)
        header, names, block = read_block(args.spef, set(nets))
        missing = sorted(set(nets) - set(block))
        if missing:
            raise ValueError(f"{args.spef}: no network for {len(missing)} port nets, such as {missing[:3]}")
        lines = [line for line in header if not line.startswith("*DESIGN ")]
        lines.insert(1, '*DESIGN "dmvr_harness"')
        lines.append("")
        largest = (0.0, "")
        for name in sorted(block):
            if name in THROUGH:
                taps = [f"{cell}:CLK" for cell in clocked] if name == "clk" else []
                head, node = clock_head if name == "clk" else ([f"*P {name} I"], name)
                net_lines, resistance = write_net(name, block[name], names, nets[name], node, head, taps)
            else:
                pin, direction, taps = pins[name]
                net_lines, resistance = write_net(name, block[name], names, nets[name], pin,
                                                  [f"*I {pin} {direction}"], taps)
            check_pins(nets[name], net_lines, found)
            lines += net_lines + [""]
            largest = max(largest, (resistance, name))
        Path(args.out).write_text("\n".join(lines))
        print(f"port_spef: {len(block)} port nets written to {args.out}, largest wire resistance "
              f"{largest[0]:.0f} ohm on {largest[1]}")
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"port_spef: FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
