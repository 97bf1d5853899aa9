#!/usr/bin/env python3
"""Pin order of the final layout"""

import argparse
import csv
import re
import sys


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_order: no PINS section in " + def_path)
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        if not (layer and place):
            sys.exit("pin_order: pin %s has no layer or place" % name.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        pins.append((name.group(1).replace("\\", ""), layer.group(1), edge, x / units, y / units))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Sort north to south and write the table
    pins = sorted(read_pins(arguments.def_path), key=lambda pin: (-pin[4], pin[0]))
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["order", "pin", "layer", "edge", "x_um", "y_um"])
        for order, (name, layer, edge, x, y) in enumerate(pins):
            writer.writerow([order, name, layer, edge, "%.3f" % x, "%.3f" % y])
    edges = sorted({pin[2] for pin in pins})
    print("pin_order: %d pins on %s, written to %s" % (len(pins), ", ".join(edges), arguments.out))


if __name__ == "__main__":
    main()
