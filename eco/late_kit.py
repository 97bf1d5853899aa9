#!/usr/bin/env python3
"""Late kit release on copies of the kit."""

import argparse
import re
import sys
from pathlib import Path

CAP_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CAP_FACTOR = 1.10
BANNED_CELL = re.compile(r"^(?:\w+xp33|HA\w*|MAJI\w*)_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^(\w+?)(xp\d+|x\d+(?:p\d+)?f?)_ASAP7_75t_(\w+)$")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.MULTILINE)
BRACE = re.compile(r"[{}]")
VT_TAGS = {"LVT": "L", "SLVT": "SL", "RVT": "R", "SRAM": "SRAM"}


def is_banned(master):
    return BANNED_CELL.match(master) is not None


def drive_strength(drive):
    """Drive of a cell name's suffix, so that xp33 < xp5 < xp67 < x1 < x1p5 < x2."""
    if drive.startswith("xp"):
        return float("0." + drive[2:])
    return float(drive[1:].rstrip("f").replace("p", "."))


def format_number(value):
    return "0" if value == 0 else f"{value:.6g}"


def fail(message):
    print(f"late_kit: FAIL: {message}")
    sys.exit(1)


def liberty_cells(text):
    """Spans of every cell group of a Liberty library: name, start, end."""
    cells = []
    for match in CELL_START.finditer(text):
        depth = 0
        for brace in BRACE.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end = brace.end()
                break
        else:
            fail(f"cell {match.group(1)} has no closing brace")
        line_start = text.rfind("\n", 0, match.start() + 1) + 1
        cells.append((match.group(1), line_start, end))
    return cells


def ban_cells(source, target):
    """Copy a Liberty file without the banned cells; return the removed and kept names."""
    text = source.read_text()
    cells = liberty_cells(text)
    if not cells:
        fail(f"{source} holds no cell")
    removed, kept, pieces, position = [], [], [], 0
    for name, start, end in cells:
        if is_banned(name):
            pieces.append(text[position:start])
            position = end + (text[end:end + 1] == "\n")
            removed.append(name)
        else:
            kept.append(name)
    pieces.append(text[position:])
    target.write_text("".join(pieces))
    return removed, kept


def check_swaps(removed, kept):
    """Name each banned cell's next stronger drive of the same function, or None where there is none."""
    stronger = {}
    by_function = {}
    for name in kept:
        match = CELL_NAME.match(name)
        if match:
            by_function.setdefault((match.group(1), match.group(3)), []).append((drive_strength(match.group(2)), name))
    for name in removed:
        match = CELL_NAME.match(name)
        drive = drive_strength(match.group(2)) if match else 0
        choices = sorted(c for c in by_function.get((match.group(1), match.group(3)), []) if c[0] > drive) if match else []
        stronger[name] = choices[0][1] if choices else None
    return stronger


def scale_rc_script(source, target):
    """Raise the capacitance of each M2 to M7 layer and of the average wire in the layer RC script."""
    lines, found = [], {}
    for line in source.read_text().splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s", line)
        value = re.search(r"-capacitance\s+(\S+)", line)
        if value and ((layer and layer.group(1) in CAP_LAYERS) or wire):
            old = float(value.group(1))
            new = format_number(old * CAP_FACTOR)
            line = line[:value.start(1)] + new + line[value.end(1):]
            found[layer.group(1) if layer else f"wire -{wire.group(1)}"] = (old, new)
        lines.append(line)
    missing = [layer for layer in CAP_LAYERS if layer not in found]
    if missing:
        fail(f"{source}: no set_layer_rc -capacitance for {', '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return found


def scale_rcx_rules(source, target):
    """Raise the coupling and fringe capacitance of every M2 to M7 table in the extraction rules."""
    counts = {layer: 0 for layer in CAP_LAYERS}
    lines, layer = [], None
    for line in source.read_text().splitlines():
        heading = re.match(r"Metal (\d+) (OVER|UNDER|OVERUNDER|DIAGUNDER|RESOVER)\b", line)
        if heading:
            layer = f"M{heading.group(1)}" if heading.group(2) != "RESOVER" else None
            layer = layer if layer in CAP_LAYERS else None
        elif layer and re.fullmatch(r"\s*[-0-9.e+]+(\s+[-0-9.e+]+){3}\s*", line):
            distance, coupling, fringe, resistance = line.split()
            line = " ".join([distance, format_number(float(coupling) * CAP_FACTOR),
                             format_number(float(fringe) * CAP_FACTOR), resistance])
            counts[layer] += 1
        lines.append(line)
    missing = [layer for layer, count in counts.items() if count == 0]
    if missing:
        fail(f"{source}: no capacitance table for {', '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return counts


def check_tech_lef(path):
    """Find M2 to M7 in the technology LEF and any capacitance that it gives them."""
    text = path.read_text()
    capacitance = {}
    for layer in CAP_LAYERS:
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.MULTILINE | re.DOTALL)
        if not block:
            fail(f"{path} has no routing layer {layer}")
        body = re.sub(r"#.*", "", block.group(1))
        if "TYPE ROUTING" not in body:
            fail(f"{path}: {layer} is not a routing layer")
        capacitance[layer] = re.findall(r"\b(CPERSQDIST|EDGECAPACITANCE|CAPACITANCE)\b", body)
    return capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True, help="run-time Liberty copies of the LVT and SLVT cells")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--rc", required=True, type=Path, help="the platform's layer RC script")
    parser.add_argument("--rcx", required=True, type=Path, help="the platform's extraction rules")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    missing = [path for path in [*map(Path, args.libs), args.tech_lef, args.rc, args.rcx] if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(map(str, missing))}")
    args.out.mkdir(parents=True, exist_ok=True)

    # Check the technology LEF
    # Wire capacitance reaches the flow and sign-off through the RC script and the extraction rules alone.
    # A LEF value would need the same rise, which this script does not make, so it stops on one.
    lef_values = check_tech_lef(args.tech_lef)
    given = {layer: names for layer, names in lef_values.items() if names}
    if given:
        fail(f"{args.tech_lef} gives capacitance on {', '.join(given)}, which the late kit does not raise")
    print(f"late_kit: {args.tech_lef.name}: {', '.join(CAP_LAYERS)} present, no CPERSQDIST or EDGECAPACITANCE, "
          "the installed LEF stands")

    # Raise the layer RC
    rc_values = scale_rc_script(args.rc, args.out / args.rc.name)
    for name, (old, new) in rc_values.items():
        print(f"late_kit: {args.rc.name}: {name} capacitance {format_number(old)} -> {new}")

    # Raise the extraction rules
    rows = scale_rcx_rules(args.rcx, args.out / args.rcx.name)
    print(f"late_kit: {args.rcx.name}: capacitance rows x{CAP_FACTOR:.2f}: "
          + ", ".join(f"{layer} {count}" for layer, count in rows.items()))

    # Take the banned cells out of each Liberty file
    banned = {}
    for source in map(Path, args.libs):
        removed, kept = ban_cells(source, args.out / source.name)
        tag = re.search(r"_(LVT|SLVT|RVT|SRAM)_(SS|TT|FF)_", source.name)
        if not tag:
            fail(f"{source.name}: no Vt flavor and corner in the name")
        banned.setdefault(tag.groups(), {}).update(check_swaps(removed, kept))
        print(f"late_kit: {source.name}: {len(removed)} cells removed, {len(kept)} kept")

    # Check that every Vt flavor and corner lost the same cells, the half adder and majority among them
    functions = {}
    for (vt, corner), cells in banned.items():
        suffix = f"_ASAP7_75t_{VT_TAGS[vt]}"
        for expected in ("HAxp5", "MAJIxp5", "INVxp33", "NAND2xp33"):
            if expected + suffix not in cells:
                fail(f"{vt} {corner}: {expected}{suffix} was not found")
        functions[(vt, corner)] = sorted(name.removesuffix(suffix) for name in cells)
    if len({tuple(names) for names in functions.values()}) != 1:
        fail("the Vt flavors and corners lost different cells: "
             + "; ".join(f"{vt} {corner} {len(names)}" for (vt, corner), names in functions.items()))

    # List the banned cells with their stronger drive
    listing = []
    for (vt, corner), cells in sorted(banned.items()):
        if corner != "SS":
            continue
        for name, target in sorted(cells.items()):
            listing.append(f"{name} {target or 'none'}")
    (args.out / "banned.txt").write_text("\n".join(listing) + "\n")
    without = sorted({line.split()[0] for line in listing if line.endswith(" none")})
    print(f"late_kit: {len(listing)} banned cells in {len(banned)} libraries of Vt flavor and corner, "
          f"listed in {args.out / 'banned.txt'}")
    print(f"late_kit: no stronger cell of the same function for {', '.join(without) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
