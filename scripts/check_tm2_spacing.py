#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's recommended rule TM2.bR) in a routed DEF."""
import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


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


def section(text, name):
    found = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, re.S | re.M)
    return found.group(1) if found else ""


def via_shapes(text, units):
    """The TopMetal2 rectangle of each via that has one, around its own origin."""
    shapes = {}
    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        rects = [tuple(float(v) / units for v in found)
                 for found in re.findall(r"\+ RECT " + LAYER + r" \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers and layers.group(3) == LAYER:
            cut_x, cut_y = (float(v) / units for v in re.search(r"\+ CUTSIZE (\S+) (\S+)", statement).groups())
            space_x, space_y = (float(v) / units for v in re.search(r"\+ CUTSPACING (\S+) (\S+)", statement).groups())
            enclosure = [float(v) / units for v in re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", statement).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            origin = re.search(r"\+ ORIGIN (\S+) (\S+)", statement)
            ox, oy = (float(v) / units for v in origin.groups()) if origin else (0.0, 0.0)
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2 + enclosure[2]
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure[3]
            rects.append((ox - half_x, oy - half_y, ox + half_x, oy + half_y))
        if rects:
            shapes[name] = rects
    return shapes


def read_shapes(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_shapes(text, units)
    shapes = []

    # Supply wiring, straps and rings
    for net_block in statements(section(text, "SPECIALNETS")):
        net = net_block.split()[1]
        for piece in re.split(r"\+ ROUTED|\bNEW\b", net_block)[1:]:
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = float(words[1]) / units if len(words) > 1 and re.match(r"^\d+$", words[1]) else 0.0
            points = []
            index = 1
            while index < len(words):
                if words[index] == "(":
                    last = points[-1] if points else (None, None)
                    x, y = words[index + 1], words[index + 2]
                    points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                if words[index] in vias and points:
                    vx, vy = points[-1]
                    shapes += [(net, (vx + a, vy + b, vx + c, vy + d)) for a, b, c, d in vias[words[index]]]
                if words[index] == "RECT" and layer == LAYER:
                    a, b, c, d = (float(v) / units for v in (words[index + 2], words[index + 3], words[index + 6], words[index + 7]))
                    shapes.append((net, (min(a, c), min(b, d), max(a, c), max(b, d))))
                index += 1
            if layer == LAYER:
                half = width / 2
                for start, end in zip(points, points[1:]):
                    shapes.append((net, segment_box(start, end, half)))

    # Signal wiring, which should hold none
    signal = 0
    for net_block in statements(section(text, "NETS")):
        if LAYER in net_block:
            signal += 1
            shapes.append((net_block.split()[1], None))

    # Pins placed facing north
    for pin_block in statements(section(text, "PINS")):
        if LAYER not in pin_block:
            continue
        net = re.search(r"\+ NET (\S+)", pin_block).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", pin_block)
        if not place or place.group(3) != "N":
            sys.exit(f"{path}: pin of {net} on {LAYER} is not placed facing north")
        px, py = float(place.group(1)) / units, float(place.group(2)) / units
        for a, b, c, d in re.findall(r"LAYER " + LAYER + r" \( (\S+) (\S+) \) \( (\S+) (\S+) \)", pin_block):
            shapes.append((net, (px + float(a) / units, py + float(b) / units, px + float(c) / units, py + float(d) / units)))
    return shapes, signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    args = parser.parse_args()

    shapes, signal = read_shapes(args.def_file)
    print(f"TopMetal2 spacing: read {args.def_file}")
    if signal:
        names = sorted({net for net, box in shapes if box is None})
        print(f"TopMetal2 spacing: {signal} signal nets on {LAYER}, which this check does not measure: {' '.join(names[:10])}")
    rects = [(net, box) for net, box in shapes if box is not None]
    wide = sum(1 for net, box in rects if min(box[2] - box[0], box[3] - box[1]) > WIDE_UM)
    print(f"TopMetal2 spacing: {len(rects)} shapes on {LAYER}, {wide} wider than {WIDE_UM} um")
    if not rects:
        print(f"TopMetal2 spacing: FAIL, no {LAYER} shape found")
        sys.exit(1)

    misses = {}
    closest = None
    for first, (net, (ax0, ay0, ax1, ay1)) in enumerate(rects):
        if min(ax1 - ax0, ay1 - ay0) <= WIDE_UM:
            continue
        for second, (other, (bx0, by0, bx1, by1)) in enumerate(rects):
            run_x = min(ax1, bx1) - max(ax0, bx0)
            run_y = min(ay1, by1) - max(ay0, by0)
            gap_y = max(by0 - ay1, ay0 - by1)
            gap_x = max(bx0 - ax1, ax0 - bx1)
            # Beside each other along x, or along y; shapes that touch are one line
            for run, gap in ((run_x, gap_y), (run_y, gap_x)):
                if run > RUN_UM and gap > 0:
                    pair = (gap, run, net, other, (ax0, ay0, ax1, ay1), (bx0, by0, bx1, by1))
                    if closest is None or gap < closest[0]:
                        closest = pair
                    if gap < SPACE_UM:
                        misses[frozenset((first, second))] = pair

    if closest:
        gap, run, net, other, a, b = closest
        print(f"TopMetal2 spacing: closest wide pair {gap:.3f} um apart over {run:.1f} um ({net} and {other})")
    for gap, run, net, other, a, b in sorted(misses.values())[:20]:
        print(f"  {gap:.3f} um over {run:.1f} um: {net} ({', '.join(f'{v:.2f}' for v in a)}) "
              f"and {other} ({', '.join(f'{v:.2f}' for v in b)})")
    if misses:
        print(f"TopMetal2 spacing: FAIL, {len(misses)} pairs under {SPACE_UM} um "
              f"with a parallel run over {RUN_UM} um")
        sys.exit(1)
    print(f"TopMetal2 spacing: PASS, every wide line keeps {SPACE_UM} um over runs of more than {RUN_UM} um")


if __name__ == "__main__":
    main()
