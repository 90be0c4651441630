#!/usr/bin/env python3
"""Write the pin order of a DEF, edge by edge, as the hand-off pin list."""

import argparse
import re
import sys
from pathlib import Path

from power_variant import five_taps


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        sys.exit("pin_order: %s has no DIEAREA, UNITS or PINS section" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins, supplies = [], []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if len(places) != 1 or not shapes:
            sys.exit("pin_order: pin %s needs one place and a shape" % name.group(1))
        x, y, facing = int(places[0][0]), int(places[0][1]), places[0][2]

        # Supply pins span the die, so they are listed by shape rather than by edge
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            if facing != "N":
                sys.exit("pin_order: supply pin %s is not placed facing north" % name.group(1))
            for layer, *box in shapes:
                left, bottom, right, top = (int(value) for value in box)
                supplies.append((name.group(1), layer, (x + left) / scale, (y + bottom) / scale,
                                 (x + right) / scale, (y + top) / scale))
            continue

        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append((edge, x, y, name.group(1), shapes[0][0], scale))
    return pins, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="FINAL.def")
    parser.add_argument("--taps", action="store_true",
                        help="also list the chip's five taps of each rail on the TopMetal2 straps")
    args = parser.parse_args()

    pins, supplies = read_pins(args.def_file)
    if not pins:
        sys.exit("pin_order: no pins found")
    order = {"west": lambda p: -p[2], "north": lambda p: p[1], "east": lambda p: -p[2], "south": lambda p: p[1]}
    print("# pin order written from %s: edge, position along the edge in um, layer, pin" % args.def_file)
    for edge in ("west", "north", "east", "south"):
        for pin in sorted((p for p in pins if p[0] == edge), key=order[edge]):
            along = pin[2] if edge in ("west", "east") else pin[1]
            print("%-5s %10.3f %-9s %s" % (edge, along / pin[5], pin[4], pin[3]))

    print("# supply pins: net, layer, shape from lower left to upper right in um")
    for net, layer, left, bottom, right, top in sorted(supplies, key=lambda s: (s[0], s[1], s[3], s[2])):
        print("%-5s %-9s %10.3f %10.3f %10.3f %10.3f" % (net, layer, left, bottom, right, top))

    if args.taps:
        print("# supply taps: net, layer, x and y in um, at the die centre and each quadrant's centre")
        for net, points in five_taps(Path(args.def_file)).items():
            for x, y in points:
                print("%-5s %-9s %10.3f %10.3f" % (net, "TopMetal2", x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
