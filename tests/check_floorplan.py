#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF."""

import argparse
import copy
import os
import re
import sys

TARGETS = {
    "CORE_UTILIZATION": "52",
    "CORE_ASPECT_RATIO": "1.25",
    "SCAN_CHAINS": "16",
    "MIN_ROUTING_LAYER": ("M1", "M2"),
    "MAX_ROUTING_LAYER": "M7",
    "PIN_LAYERS": "M4 M6",
}
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_MIN_UM = 4.0
PIN_GROUPS = [r"mv_", r"cmd_", r"clk$", r"rst_n$", r"ref_", r"nbr_", r"scan_"]
SUPPLY_LAYERS = {"M8", "M9"}
WINDOW_ORIENTS = {("a", "lo"): "FN", ("b", "lo"): "S", ("a", "hi"): "N", ("b", "hi"): "FS"}
TEMPLATE_ORIENT = "FN"
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for match in re.finditer(r"^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*)$", text, re.M):
            settings.setdefault(match.group(1), (" ".join(match.group(2).split()), path))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "SITE" and not line.startswith(" "):
                macro = "site:" + words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                sizes.setdefault("class:" + macro, words[1])
    return sizes


def statements(path, section, required=True):
    """Yield the statements of one DEF section, each as one string."""
    inside = False
    current = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if not inside and required:
        raise ValueError(f"{path}: no {section} section")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "supply_layers": set()}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step, words[2]))
        elif line.startswith("COMPONENTS"):
            break
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for text in statements(path, "PINS"):
        name = re.match(r"- (\S+)", text).group(1)
        use = re.search(r"\+ USE (\w+)", text)
        layers = re.findall(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    for text in statements(path, "BLOCKAGES", required=False):
        if "PLACEMENT" in text:
            numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in pair]
            design["blockages"].append(numbers[:4])
    for text in statements(path, "NETS"):
        name = re.match(r"- (\S+)", text).group(1)
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    for text in statements(path, "SPECIALNETS", required=False):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) ", text))
    return design


def area_of(design, sizes, physical):
    """Cell and macro area in um2, leaving out the physical-only cells when asked."""
    cells = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        width, height = sizes[master]
        if sizes.get("class:" + master) == "BLOCK":
            macros += width * height
        elif physical or not master.startswith("TAPCELL"):
            cells += width * height
    return cells, macros


def core_of(design, sizes):
    dbu = design["dbu"]
    rows = design["rows"]
    x0 = min(r[0] for r in rows) / dbu
    x1 = max(r[2] for r in rows) / dbu
    y0 = min(r[1] for r in rows) / dbu
    top = max(rows, key=lambda r: r[1])
    y1 = top[1] / dbu + sizes["site:" + top[3]][1]
    return x0, y0, x1, y1


def check_settings(settings, report):
    for name, target in TARGETS.items():
        if name not in settings:
            report(f"setting {name}", False, "not set in the configuration")
            continue
        value, source = settings[name]
        allowed = target if isinstance(target, tuple) else (target,)
        report(f"setting {name} = {value} ({source})", value in allowed, f"target {' or '.join(allowed)}")


def check_floorplan(floorplan, sizes, settings, report):
    cells, macros = area_of(floorplan, sizes, physical=False)
    x0, y0, x1, y1 = core_of(floorplan, sizes)
    core = (x1 - x0) * (y1 - y0)
    utilization = 100 * (cells + macros) / core
    target = float(settings.get("CORE_UTILIZATION", ("52", ""))[0])
    report(f"utilization at the floorplan {utilization:.2f}%", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"target {target}% within {UTILIZATION_TOLERANCE}")
    aspect = (y1 - y0) / (x1 - x0)
    target = float(settings.get("CORE_ASPECT_RATIO", ("1.25", ""))[0])
    report(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {aspect:.3f}",
           abs(aspect - target) <= ASPECT_TOLERANCE, f"target {target}")


def macro_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (v / dbu for v in component["at"])
    return x, y, x + width, y + height


def check_macros(design, sizes, report):
    dbu = design["dbu"]
    windows = {}
    template = None
    for name, component in design["components"].items():
        if component["master"] == "fakeram7_64x256":
            match = re.search(r"l([01])([ab])_(lo|hi)", name)
            if not match:
                report(f"window macro {name}", False, "name has no reference, bank and half")
                continue
            windows[match.groups()] = (name, component)
        elif component["master"] == "fakeram7_128x64":
            template = (name, component)
    report(f"{len(windows)} window macros", len(windows) == 8, "8 expected")
    for (reference, bank, half), (name, component) in sorted(windows.items()):
        want = WINDOW_ORIENTS[(bank, half)]
        report(f"{name} orientation {component['orient']}", component["orient"] == want, f"{want} expected")
    report("template macro found", template is not None, "fakeram7_128x64 expected")
    if template:
        report(f"{template[0]} orientation {template[1]['orient']}", template[1]["orient"] == TEMPLATE_ORIENT,
               f"{TEMPLATE_ORIENT} expected")
    if len(windows) != 8:
        return
    boxes = {key: macro_box(component, sizes, dbu) for key, (name, component) in windows.items()}
    west = max(boxes[(r, b, "lo")][2] for r in "01" for b in "ab")
    east = min(boxes[(r, b, "hi")][0] for r in "01" for b in "ab")
    report("lo column west of hi column", west < east, "columns overlap or swap")

    # stacking and the L0-L1 gap in each column
    for half in ("lo", "hi"):
        order = [boxes[(r, b, half)] for r, b in (("0", "a"), ("0", "b"), ("1", "a"), ("1", "b"))]
        stacked = all(upper[1] >= lower[3] - 0.001 for upper, lower in zip(order, order[1:]))
        report(f"{half} column north to south: L0A, L0B, L1A, L1B", stacked, "stacking order differs or macros overlap")
        gap = boxes[("0", "b", half)][1] - boxes[("1", "a", half)][3]
        report(f"{half} column gap between the L0 and L1 pairs {gap:.1f} um", gap > 5.0, "more than 5 um expected")

    # the template macro in the west region, level with the neighbor pins
    if template:
        box = macro_box(template[1], sizes, dbu)
        everything = dict(boxes, template=box)
        overlaps = [(first, second) for first in everything for second in everything if str(first) < str(second)
                    and min(everything[first][2], everything[second][2]) > max(everything[first][0], everything[second][0]) + 0.001
                    and min(everything[first][3], everything[second][3]) > max(everything[first][1], everything[second][1]) + 0.001]
        report(f"macros overlapping: {len(overlaps)}", not overlaps, f"such as {overlaps[:1]}")
        lo_west = min(boxes[(r, b, "lo")][0] for r in "01" for b in "ab")
        report(f"template macro west of the lo column by {lo_west - box[2]:.1f} um", box[2] < lo_west,
               "the west region expected")
        neighbors = [pin["at"][1] / dbu for name, pin in design["pins"].items() if name.startswith("nbr_") and pin["at"]]
        if neighbors:
            level = (min(neighbors) + max(neighbors)) / 2
            report(f"template macro from {box[1]:.1f} to {box[3]:.1f} um, neighbor pins centred at {level:.1f} um",
                   box[1] <= level <= box[3], "level with the neighbor pins expected")
        else:
            report("neighbor pins found", False, "nbr_* pins expected")

    # keep-out along each pin edge, as deep as the placement blockages reach
    for (reference, bank, half), box in sorted(boxes.items()):
        edge = box[2] if half == "lo" else box[0]
        depth = 0.0
        for blockage in design["blockages"]:
            bx0, by0, bx1, by1 = (v / dbu for v in blockage)
            if by0 > box[1] + 0.01 or by1 < box[3] - 0.01:
                continue
            if half == "lo" and abs(bx0 - edge) < 0.01:
                depth = max(depth, bx1 - bx0)
            if half == "hi" and abs(bx1 - edge) < 0.01:
                depth = max(depth, bx1 - bx0)
        report(f"keep-out on the pin edge of L{reference}{bank.upper()} {half}: {depth:.2f} um",
               depth >= KEEPOUT_MIN_UM, f"at least {KEEPOUT_MIN_UM} um expected")


def check_keepout_empty(design, sizes, report):
    dbu = design["dbu"]
    inside = 0
    for component in design["components"].values():
        if component["at"] is None or sizes.get("class:" + component["master"]) == "BLOCK":
            continue
        width, height = sizes[component["master"]]
        x, y = (v / dbu for v in component["at"])
        for bx0, by0, bx1, by1 in ([v / dbu for v in b] for b in design["blockages"]):
            if x < bx1 - 0.001 and x + width > bx0 + 0.001 and y < by1 - 0.001 and y + height > by0 + 0.001:
                inside += 1
                break
    report(f"cells inside the keep-outs: {inside}", inside == 0, "none expected")


def check_pins(design, report):
    dbu = design["dbu"]
    die_x0 = design["die"][0]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in pins.items() if pin["at"] is None or abs(pin["at"][0] - die_x0) > 0.2 * dbu]
    report(f"{len(pins)} signal pins on the west edge", not off_edge,
           f"{len(off_edge)} elsewhere, such as {off_edge[:3]}")
    ranked = sorted((name for name in pins if pins[name]["at"]), key=lambda name: -pins[name]["at"][1])
    groups = []
    for name in ranked:
        group = next((index for index, pattern in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        groups.append(group)
    unmatched = [name for name, group in zip(ranked, groups) if group is None]
    report("every pin in a group", not unmatched, f"outside the groups: {unmatched[:3]}")
    misplaced = [name for name, group, following in zip(ranked, groups, groups[1:])
                 if group is not None and following is not None and following < group]
    report("pins north to south: mv_, cmd_, clk, rst_n, ref_, nbr_, scan_", not misplaced,
           f"out of order after {misplaced[:3]}")
    layers = [pins[name]["layers"][0] if pins[name]["layers"] else None for name in ranked]
    alternating = all(a != b for a, b in zip(layers, layers[1:])) and set(layers) <= {"M4", "M6"}
    report(f"pin layers alternate on {sorted(set(layers), key=str)}", alternating, "M4 and M6 in turn expected")


def trace_chains(design, report, chains):
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design["components"].items() if re.match(r"DFF|SDFL", c["master"])]
    report(f"{len(flops)} scan flops, {len(plain)} flops without scan", not plain and flops,
           f"such as {plain[:2]}")
    sinks = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master", "")
            if pin in ("QN", "Y", "Q"):
                drivers[(inst, pin)] = net
            else:
                sinks.setdefault(net, []).append((inst, pin))

    def follow(net):
        """The scan flop or scan output next on a net, passing buffers and inverters."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(design["components"].get(inst, {}).get("master", "")):
                    output = drivers.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    port_nets = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}
    on_chain = set()
    lengths = []
    for chain in range(chains):
        name = f"scan_in[{chain}]"
        net = port_nets.get(name)
        length = 0
        ending = None
        while net is not None:
            found = follow(net)
            if len(found) != 1:
                ending = f"{len(found)} successors after {length} flops"
                break
            inst, pin = found[0]
            if inst == "PIN":
                ending = pin
                break
            if inst in on_chain:
                ending = f"{inst} twice"
                break
            on_chain.add(inst)
            length += 1
            net = drivers.get((inst, "QN"))
        lengths.append(length)
        report(f"chain {chain}: {length} flops to {ending}", ending == f"scan_out[{chain}]",
               f"scan_out[{chain}] expected")
    if lengths:
        report(f"chain lengths {min(lengths)} to {max(lengths)}", max(lengths) - min(lengths) <= 1,
               "balance within one flop expected")
    missing = flops - on_chain
    report(f"flops on no chain: {len(missing)}", not missing, f"such as {sorted(missing)[:2]}")

    # every scan enable and clock-gate test enable hangs on scan_en, through buffers and inverter pairs
    enabled = set()
    inverted = set()
    pending = [(port_nets.get("scan_en"), False)]
    seen = set()
    while pending:
        net, odd = pending.pop()
        if net is None or (net, odd) in seen:
            continue
        seen.add((net, odd))
        for inst, pin in sinks.get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "SE":
                (inverted if odd else enabled).add(inst)
            elif PASS_THROUGH.match(master):
                pending.append((drivers.get((inst, "Y")), odd != master.startswith(("INV", "CKINV"))))
    gates = {name for name, c in design["components"].items() if c["master"].startswith("ICG")}
    loose = (flops | gates) - enabled
    report(f"scan enables on scan_en: {len(enabled & flops)} flops, {len(enabled & gates)} clock gates", not loose,
           f"{len(loose)} not, {len(inverted)} of them inverted, such as {sorted(loose)[:2]}")


def check_layers(design, settings, report):
    layers = design["supply_layers"]
    report(f"supply wiring on {sorted(layers)}", SUPPLY_LAYERS <= layers, "straps on M8 and M9 expected")
    top = settings.get("MAX_ROUTING_LAYER", ("M7", ""))[0]
    limit = int(top[1:])
    signal_top = [pin for pin, data in design["pins"].items()
                  if data["use"] not in ("POWER", "GROUND") and any(int(l[1:]) > limit for l in data["layers"])]
    report(f"signal pins at or below {top}", not signal_top, f"above it: {signal_top[:3]}")


def run_checks(placed, floorplan, sizes, settings, quiet=False):
    results = []

    def report(what, passed, why):
        results.append(bool(passed))
        if not (quiet and passed):
            print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {what}" + ("" if passed else f"  ({why})"))

    def section(name):
        if not quiet:
            print(f"check_floorplan: {name}")

    section("settings")
    check_settings(settings, report)
    section("floorplan")
    check_floorplan(floorplan, sizes, settings, report)
    section("macros and keep-outs")
    check_macros(placed, sizes, report)
    check_keepout_empty(placed, sizes, report)
    section("pins and layers")
    check_pins(placed, report)
    check_layers(placed, settings, report)
    section("scan chains")
    trace_chains(placed, report, int(settings.get("SCAN_CHAINS", ("16", ""))[0]))
    return results


def self_test(placed, floorplan, sizes, settings):
    """Spoil copies of the placement and require each to be caught."""
    caught = 0
    rotated = copy.deepcopy(placed)
    name = next(n for n, c in rotated["components"].items() if c["master"] == "fakeram7_64x256")
    rotated["components"][name]["orient"] = "N" if rotated["components"][name]["orient"] != "N" else "S"
    moved = copy.deepcopy(placed)
    x, y = moved["pins"]["clk"]["at"]
    moved["pins"]["clk"]["at"] = (x, moved["die"][3] - 1)
    broken = copy.deepcopy(placed)
    net = next(n for n, terms in broken["nets"].items() if ("PIN", "scan_out[0]") in terms)
    broken["nets"][net] = [term for term in broken["nets"][net] if term != ("PIN", "scan_out[0]")]
    swapped = copy.deepcopy(placed)
    names = {re.search(r"l([01][ab])_hi", n).group(1): n for n, c in swapped["components"].items()
             if c["master"] == "fakeram7_64x256" and re.search(r"l[01][ab]_hi", n)}
    first, second = swapped["components"][names["0a"]], swapped["components"][names["1b"]]
    first["at"], second["at"] = second["at"], first["at"]
    stacked = copy.deepcopy(placed)
    names = {re.search(r"l([01][ab])_lo", n).group(1): n for n, c in stacked["components"].items()
             if c["master"] == "fakeram7_64x256" and re.search(r"l[01][ab]_lo", n)}
    stacked["components"][names["0b"]]["at"] = stacked["components"][names["0a"]]["at"]
    shifted = copy.deepcopy(placed)
    name = next(n for n, c in shifted["components"].items() if c["master"] == "fakeram7_128x64")
    shifted["components"][name]["at"] = (shifted["die"][2] // 2, shifted["die"][3] // 2)
    cases = (("rotated macro", rotated), ("moved pin", moved), ("broken chain", broken),
             ("east column's L0A and L1B swapped", swapped), ("macro placed on another", stacked),
             ("template macro in the spine", shifted))
    for label, spoiled in cases:
        print(f"check_floorplan: self-test with a {label}")
        if not all(run_checks(spoiled, floorplan, sizes, settings, quiet=True)):
            caught += 1
            print(f"check_floorplan: self-test caught the {label}")
        else:
            print(f"check_floorplan: self-test MISSED the {label}")
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--layout-make", required=True, help="flow/layout.mk, for settings config.mk leaves out")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--self-test", action="store_true", help="also check spoiled copies, which must fail")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.placed} and {args.floorplan_def}")
    missing = [path for path in [args.placed, args.floorplan_def, args.config, args.layout_make] + args.lef
               if not os.path.isfile(path)]
    if missing:
        print(f"check_floorplan: FAIL  missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    settings = read_settings([args.config, args.layout_make])
    sizes = read_lef_sizes(args.lef)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    results = run_checks(placed, floorplan, sizes, settings)
    passed = sum(results)
    failed = len(results) - passed
    if args.self_test:
        if self_test(placed, floorplan, sizes, settings):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
