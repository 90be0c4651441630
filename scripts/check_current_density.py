#!/usr/bin/env python3
"""Supply current density of a routed level against the technology LEF's DC limits."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Supply pins of macros, as the kit's SRAMs and our own blocks name them
SUPPLY_PINS = {"VDD": ("VDD", "VDD!", "VDDARRAY!"), "VSS": ("VSS", "VSS!")}


def segment_box(start, end, half):
    """A special wire's rectangle: it is as wide as given and ends at its points."""
    (ax, ay), (bx, by) = start, end
    if ay == by:
        return (min(ax, bx), ay - half, max(ax, bx), ay + half)
    if ax == bx:
        return (ax - half, min(ay, by), ax + half, max(ay, by))
    return (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def read_tech(path):
    """Routing and cut layers in order, each with its DC limit (mA per um of width, or per cut)."""
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", path.read_text(), re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        table = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if table:
            words = table.group(1).split()
            if len(words) != 1:
                sys.exit(f"{path}: the DC limit of {name} is a table, which this check does not read")
            limit = float(words[0])
        layers[name] = {"kind": kind.group(1), "limit": limit}
        order.append(name)
    return layers, order


def read_macros(paths):
    """Supply pin rectangles of each macro, in its own coordinates, and its size."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.S | re.M):
                for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
                    layer = None
                    for statement in statements(port):
                        words = statement.split()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT" and layer:
                            x0, y0, x1, y1 = (float(v) for v in words[-4:])
                            pins[pin].append((layer, x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1]))
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                            "block": bool(kind) and kind.group(1) in ("BLOCK", "RING", "PAD")}
    return macros


def place(rect, origin, orient, size):
    """A macro rectangle in die coordinates."""
    x0, y0, x1, y1 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "W":
        points = [(height - y0, x0), (height - y1, x1)]
    elif orient == "E":
        points = [(y0, width - x0), (y1, width - x1)]
    else:
        sys.exit(f"macro orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def read_def(path, net, macros, tech_vias):
    """Wire rectangles by layer, and via placements with their cut counts, of one supply net."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in statements(section.group(1) if section else ""):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if layers and rowcol:
            vias[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif layers:
            vias[name] = (layers.group(2), 1)
        else:
            cuts = defaultdict(int)
            for layer in re.findall(r"\+ RECT (\S+)", statement):
                cuts[layer] += 1
            vias[name] = next(iter(cuts.items())) if len(cuts) == 1 else (None, 0)

    rects = defaultdict(Grid)
    placed = Grid()
    cells = Grid()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    block = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?);", special.group(1), re.S | re.M)
    if not block:
        sys.exit(f"{path}: no special net {net}")
    for piece in re.split(r"\+ ROUTED|\bNEW\b", block.group(1))[1:]:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], float(words[1]) / units
        points = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index += 4 if words[index + 3] == ")" else 5
            elif words[index] in vias:
                vx, vy = points[-1]
                placed.add((vx, vy, vx, vy), (vias[words[index]], (vx, vy)))
                index += 1
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            box = segment_box(start, end, width / 2)
            rects[layer].add(box, box)

    # Macro supply pins carry the grid's current too, and cell outlines hold the cells' own pins
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in statements(components.group(1)):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", statement, re.S)
        if not found or found.group(2) not in macros:
            continue
        macro = macros[found.group(2)]
        origin = (float(found.group(3)) / units, float(found.group(4)) / units)
        if not macro["block"]:
            box = place((0.0, 0.0, *macro["size"]), origin, found.group(5), macro["size"])
            cells.add(box, box)
            continue
        for pin in SUPPLY_PINS.get(net, (net,)):
            for layer, *rect in macro["pins"].get(pin, []):
                box = place(rect, origin, found.group(5), macro["size"])
                rects[layer].add(box, box)
    return rects, placed, cells


class Grid:
    """Rectangles in square bins, for finding those at a point."""
    SIZE = 10.0

    def __init__(self):
        self.bins = defaultdict(list)
        self.count = 0

    def add(self, box, item):
        self.count += 1
        for bx in range(int(box[0] // self.SIZE), int(box[2] // self.SIZE) + 1):
            for by in range(int(box[1] // self.SIZE), int(box[3] // self.SIZE) + 1):
                self.bins[bx, by].append(item)

    def near(self, x, y, reach=0):
        bx, by = int(x // self.SIZE), int(y // self.SIZE)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                yield from self.bins.get((bx + dx, by + dy), ())


def read_tech_vias(path):
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", path.read_text(), re.S | re.M):
        cuts = defaultdict(int)
        layer = None
        for statement in statements(body):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                cuts[layer] += 1
        vias[name] = cuts
    return vias


SLACK = 1e-3
VIA_REACH = 10.0


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def width_of(grid, x0, y0, x1, y1):
    """The narrowest rectangle that holds the whole segment, measured across it."""
    slack = SLACK
    best = None
    for left, bottom, right, top in grid.near((x0 + x1) / 2, (y0 + y1) / 2):
        if left - slack <= min(x0, x1) and max(x0, x1) <= right + slack and \
                bottom - slack <= min(y0, y1) and max(y0, y1) <= top + slack:
            across = (top - bottom) if abs(y1 - y0) < abs(x1 - x0) else (right - left)
            best = across if best is None else min(best, across)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the routed level")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path,
                        help="cell and macro LEF, for cell outlines and macro supply pins")
    parser.add_argument("--current", action="append", required=True, type=Path,
                        help="NET.current.csv of the drop analysis, in amperes per segment")
    parser.add_argument("--scale", type=float, default=1.0, help="multiply every current, for another power")
    args = parser.parse_args()

    layers, order = read_tech(args.tech_lef)
    print(f"current density: limits from {args.tech_lef}")
    for name in order:
        unit = "mA/um" if layers[name]["kind"] == "ROUTING" else "mA/cut"
        if layers[name]["limit"] is not None:
            print(f"  {name:10s} {layers[name]['limit']:6.2f} {unit}")
    macros = read_macros(args.lef)
    tech_vias = {}
    for name, cuts in read_tech_vias(args.tech_lef).items():
        cut_layers = [layer for layer in cuts if layers.get(layer, {}).get("kind") == "CUT"]
        if len(cut_layers) == 1:
            tech_vias[name] = (cut_layers[0], cuts[cut_layers[0]])

    failed = False
    for current_path in args.current:
        net = current_path.name.split(".")[0]
        rects, placed, cells = read_def(args.def_file, net, macros, tech_vias)
        print(f"current density: {net} from {current_path}, {sum(grid.count for grid in rects.values())} wire and "
              f"pin shapes, {placed.count} vias and {cells.count} cells in {args.def_file}")

        worst = {}
        unmatched = []
        in_cells = 0
        rows = 0
        with current_path.open() as handle:
            for row in csv.DictReader(handle):
                rows += 1
                try:
                    layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
                    x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                    amperes = abs(float(row["Current"])) * args.scale
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"{current_path}: unreadable line {rows + 1}")
                if layer0 == layer1:
                    width = width_of(rects[layer0], x0, y0, x1, y1)
                    if width is None and any(inside(box, x0, y0) for box in cells.near(x0, y0)) \
                            and any(inside(box, x1, y1) for box in cells.near(x1, y1)):
                        # Cells' own supply pins, whose current the library answers for
                        in_cells += 1
                        continue
                    if width is None:
                        unmatched.append(f"{layer0} segment ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    layer, density, place = layer0, amperes * 1e3 / width, (x0, y0, x1, y1)
                else:
                    low, high = sorted((layer0, layer1), key=order.index)
                    between = order[order.index(low) + 1]
                    near = [(abs(vx - x) + abs(vy - y), cuts) for x, y in ((x0, y0), (x1, y1))
                            for (cut, cuts), (vx, vy) in placed.near(x, y, 1) if cut == between]
                    # The solver joins a via to the nearest nodes of its two layers, which lie up to a
                    # node pitch away, so the via is the nearest one of its cut layer.
                    near = [item for item in near if item[0] <= VIA_REACH]
                    if not near or layers.get(between, {}).get("kind") != "CUT":
                        unmatched.append(f"{low} to {high} via at ({x1}, {y1})")
                        continue
                    layer, density, place = between, amperes * 1e3 / min(near)[1], (x1, y1)
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, place)

        print(f"current density: {rows} segments of {net}, {in_cells} of them inside cells and not judged")
        if rows == 0:
            print(f"current density: {current_path} holds no segment")
            failed = True
        for text in unmatched[:10]:
            print(f"  no shape for the {text}")
        if unmatched:
            print(f"current density: {len(unmatched)} of {rows} segments of {net} match no wire, pin or via")
            failed = True

        print(f"  {'layer':10s} {'worst':>9s} {'limit':>7s}  place (um)")
        for layer in sorted(worst, key=order.index):
            density, place = worst[layer]
            limit = layers[layer]["limit"]
            unit = "mA/um" if layers[layer]["kind"] == "ROUTING" else "mA/cut"
            verdict = "ok"
            if limit is None:
                verdict = "no limit in the LEF"
                failed = True
            elif density > limit:
                verdict = "OVER"
                failed = True
            shown = "-" if limit is None else f"{limit:.2f}"
            where = ", ".join(f"{value:.2f}" for value in place)
            print(f"  {layer:10s} {density:9.4f} {shown:>7s}  {unit:6s} ({where}) {verdict}")

    print(f"current density: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
