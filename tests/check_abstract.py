#!/usr/bin/env python3
"""Hand-off abstract check"""

import argparse
import re
import sys


# Read the die and every pin's shapes from the DEF: {name: (direction, {(layer, rect in nm)})}
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 / units
    die = [round(int(value) * scale) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no PINS section in {path}")
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(1)):
        name = re.match(r"\s*(\S+)", entry)
        if not name or "+ DIRECTION" not in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ValueError(f"pin {name.group(1)} has no place")
        if place.group(3) != "N":
            raise ValueError(f"pin {name.group(1)} has orientation {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            rect = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            shapes.add((layer, tuple(round(value * scale) for value in rect)))
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        pins[name.group(1).replace("\\", "")] = (direction, shapes)
    return die, pins


# Read the macro's size and every pin's shapes from the LEF, in the same form
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    die = [0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)]
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        shapes = set()
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.add((layer, tuple(round(float(value) * 1000) for value in found.groups())))
        pins[name] = (direction, shapes)
    return die, pins


# List every difference between the two
def compare(lef, design):
    faults = []
    lef_die, lef_pins = lef
    def_die, def_pins = design
    width, height = def_die[2] - def_die[0], def_die[3] - def_die[1]
    if lef_die[2:] != [width, height]:
        faults.append(f"size {lef_die[2]} x {lef_die[3]} nm against the die's {width} x {height} nm")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is not in the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_direction, lef_shapes = lef_pins[name]
        def_direction, def_shapes = def_pins[name]
        shifted = {(layer, (x1 - def_die[0], y1 - def_die[1], x2 - def_die[0], y2 - def_die[1]))
                   for layer, (x1, y1, x2, y2) in def_shapes}
        if lef_direction != def_direction:
            faults.append(f"pin {name} is {lef_direction} in the abstract and {def_direction} in the layout")
        if lef_shapes != shifted:
            faults.append(f"pin {name} has {len(lef_shapes)} shapes in the abstract and {len(shifted)} in the layout, "
                          f"{len(lef_shapes ^ shifted)} of them different")
    return faults


# Judge one abstract and print its result
def judge(lef_text_path, def_path, design):
    lef = read_lef(lef_text_path)
    print(f"check_abstract: {len(lef[1])} pins in {lef_text_path}, {len(design[1])} in {def_path}")
    return compare(lef, design)


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off abstract with the layout it was written from")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--self-test", metavar="FOLDER", help="also check that spoiled copies, written in FOLDER, fail")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        faults = judge(args.lef, args.def_path, design)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_abstract: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"check_abstract:   {fault}")
    if faults:
        print(f"check_abstract: FAIL: {len(faults)} differences")
        return 1
    print(f"check_abstract: size, pins, directions, layers and shapes equal the layout")

    # Spoil a copy with one pin dropped, and one with a pin shape moved by one track
    if args.self_test:
        text = open(args.lef).read()
        dropped = re.sub(r"^  PIN clk\n.*?^  END clk\n", "", text, count=1, flags=re.S | re.M)
        moved = re.sub(r"(^  PIN rst_n\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)",
                       lambda found: f"{found.group(1)}{found.group(2)} {float(found.group(3)) + 0.144:.3f} "
                                     f"{found.group(4)} {float(found.group(5)) + 0.144:.3f}",
                       text, count=1, flags=re.S | re.M)
        for label, spoiled in (("clk dropped", dropped), ("rst_n moved by 0.144 um", moved)):
            if spoiled == text:
                print(f"check_abstract: FAIL: the self-test could not spoil the copy ({label})")
                return 1
            path = f"{args.self_test}/spoiled.lef"
            open(path, "w").write(spoiled)
            spoiled_faults = judge(path, args.def_path, design)
            if not spoiled_faults:
                print(f"check_abstract: FAIL: the copy with {label} passed")
                return 1
            print(f"check_abstract: self-test, {label}: fails as it must ({spoiled_faults[0]})")
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
