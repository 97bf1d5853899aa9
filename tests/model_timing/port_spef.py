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
# The harness registers that share the clock net are tied to its port node with a negligible resistance,
# since they take the clock at the block's pin.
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
        sides = {match.group(1): match.group(2)
                 for match in re.finditer(r"\.(\w+)\((launch|capture)_(\w+)\)", harness)}
        bits = {match.group(2): match.group(1)
                for match in re.finditer(r"\.D\((launch|capture)_(\w+(?:\[\d+\])?)\)", harness)}
        bits = {bit: side for bit, side in bits.items() if bit.split("[")[0] in sides}
        if not bits:
            raise ValueError(f"{args.harness}: no launch or capture net found")
        clocked = re.findall(r"\b(\w+_reg) \(\.CLK\(clk\)", harness)
        if len(clocked) != len(bits):
            raise ValueError(f"{args.harness}: {len(clocked)} registers on clk for {len(bits)} port nets")
        header, names, nets = read_block(args.spef, set(bits) | set(THROUGH))
        missing = sorted((set(bits) | set(THROUGH)) - set(nets))
        if missing:
            raise ValueError(f"{args.spef}: no network for {len(missing)} port nets, such as {missing[:3]}")
        lines = [line for line in header if not line.startswith("*DESIGN ")]
        lines.insert(1, '*DESIGN "dmvr_harness"')
        lines.append("")
        largest = (0.0, "")
        for name in sorted(nets):
            if name in THROUGH:
                taps = [f"{cell}:CLK" for cell in clocked] if name == "clk" else []
                net_lines, resistance = write_net(name, nets[name], names, name, name, [f"*P {name} I"], taps)
            else:
                side = bits[name]
                base, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name).groups()
                cell = f"{side}_{base}_{index}" if index is not None else f"{side}_{base}"
                pin = f"{cell}_reg:{'QN' if side == 'launch' else 'D'}"
                net_lines, resistance = write_net(name, nets[name], names, f"{side}_{name}", pin,
                                                  [f"*I {pin} {'O' if side == 'launch' else 'I'}"], [])
            lines += net_lines + [""]
            largest = max(largest, (resistance, name))
        Path(args.out).write_text("\n".join(lines))
        print(f"port_spef: {len(nets)} port nets written to {args.out}, largest wire resistance "
              f"{largest[0]:.0f} ohm on {largest[1]}")
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"port_spef: FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
