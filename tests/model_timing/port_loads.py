#!/usr/bin/env python3
"""Port net loads for the harness"""

import argparse
import re
import sys
from pathlib import Path

SCALE = {"PF": 1000.0, "FF": 1.0}


# Parasitics read under the block's instance are not used on a net that crosses a port, because the
# timer looks them up on the harness net. Each port net's capacitance goes onto the harness net as a
# lumped load instead, and the largest R x C is printed as the bound on the wire delay left out.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--harness", required=True, help="harness netlist, for the nets it drives into the block")
    parser.add_argument("--out", required=True, help="Tcl file of set_load commands")
    args = parser.parse_args()
    try:
        harness = Path(args.harness).read_text()
        sides = {}
        for match in re.finditer(r"\.(\w+)\((launch|capture)_(\w+)\)", harness):
            sides[match.group(1)] = match.group(2)
        if not sides:
            raise ValueError(f"{args.harness}: no launch or capture net found")
        names = {}
        unit = None
        nets = {}
        with open(args.spef) as spef:
            section = None
            current = None
            for line in spef:
                line = line.strip()
                if line.startswith("*C_UNIT"):
                    _, value, scale = line.split()
                    unit = float(value) * SCALE[scale.upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = "net"
                    _, key, total = line.split()[:3]
                    name = names.get(key, key).replace("\\", "")
                    base = name.split("[")[0]
                    current = name if base in sides else None
                    if current:
                        nets[current] = [float(total), 0.0]
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = None
                elif section == "map" and line.startswith("*"):
                    key, name = line.split(maxsplit=1)
                    names[key] = name
                elif section == "res" and current:
                    nets[current][1] += float(line.split()[3])
        if unit is None:
            raise ValueError(f"{args.spef}: no *C_UNIT line")
        if not nets:
            raise ValueError(f"{args.spef}: no port net of the harness found")
        lines = []
        bound = 0.0
        for name, (total, resistance) in sorted(nets.items()):
            load = total * unit
            lines.append(f"set_load {load:.4f} [get_nets {{{sides[name.split('[')[0]]}_{name}}}]")
            bound = max(bound, resistance * load * 1e-3)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"port_loads: {len(nets)} port nets, {min(n[0] for n in nets.values()) * unit:.2f} to "
              f"{max(n[0] for n in nets.values()) * unit:.2f} fF, largest R x C {bound:.2f} ps, in {args.out}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"port_loads: FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
