#!/usr/bin/env python3
"""Write the pin order of a DEF, edge by edge, as the hand-off pin list."""

import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        sys.exit("pin_order: %s has no DIEAREA, UNITS or PINS section" % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if not name:
            continue
        if not place:
            sys.exit("pin_order: pin %s has no place" % name.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append((edge, x, y, name.group(1), layer.group(1) if layer else "-", scale))
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py FINAL.def")
    pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit("pin_order: no pins found")
    order = {"west": lambda p: -p[2], "north": lambda p: p[1], "east": lambda p: -p[2], "south": lambda p: p[1]}
    print("# pin order written from %s: edge, position along the edge in um, layer, pin" % sys.argv[1])
    for edge in ("west", "north", "east", "south"):
        for pin in sorted((p for p in pins if p[0] == edge), key=order[edge]):
            along = pin[2] if edge in ("west", "east") else pin[1]
            print("%-5s %10.3f %-9s %s" % (edge, along / pin[5], pin[4], pin[3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
