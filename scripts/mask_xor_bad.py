#!/usr/bin/env python3
"""Copies of a routed GDS for the mask XOR check: one standard cell moved by a site, or a Metal5 patch."""
import argparse
import sys

import klayout.db as db

SITE_UM = 0.48
METAL5 = (67, 0)
PATCH_UM = (20.0, 2.0)
SKIPPED_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def pick_cell(layout, name):
    cell = layout.cell(name) if name else layout.top_cell()
    if cell is None:
        sys.exit(f"mask xor bad input: no cell {name}")
    return cell


def move_cell(layout, cell):
    """Moves the logic cell nearest the middle of the layout one site east."""
    middle = cell.bbox().center()
    candidates = [instance for instance in cell.each_inst()
                  if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(SKIPPED_PREFIXES)]
    if not candidates:
        sys.exit(f"mask xor bad input: {cell.name} places no standard cell")
    chosen = min(candidates, key=lambda instance: (instance.bbox().center().distance(middle), instance.cell.name))
    before = instance_place(layout, chosen)
    chosen.transform(db.Trans(db.Vector(int(round(SITE_UM / layout.dbu)), 0)))
    return f"moved {chosen.cell.name} from {before} to {instance_place(layout, chosen)} um"


def instance_place(layout, instance):
    displacement = instance.trans.disp
    return f"({displacement.x * layout.dbu:.3f}, {displacement.y * layout.dbu:.3f})"


def patch_metal5(layout, cell):
    """Adds a Metal5 rectangle in the middle of the cell."""
    middle = cell.bbox().center()
    width, height = (int(round(size / layout.dbu / 2)) for size in PATCH_UM)
    box = db.Box(middle.x - width, middle.y - height, middle.x + width, middle.y + height)
    cell.shapes(layout.layer(*METAL5)).insert(box)
    return f"added a {PATCH_UM[0]:g} x {PATCH_UM[1]:g} um Metal5 rectangle at {box.to_dtype(layout.dbu)} in {cell.name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("moved-cell", "metal5"))
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--cell", help="the cell to change (default: the top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    cell = pick_cell(layout, args.cell)
    change = move_cell(layout, cell) if args.case == "moved-cell" else patch_metal5(layout, cell)
    layout.write(args.copy)
    print(f"mask xor bad input: {args.copy}: {change}")


if __name__ == "__main__":
    main()
