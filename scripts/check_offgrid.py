#!/usr/bin/env python3
"""Off-grid shapes of a GDS, allowed only inside the kit's SRAM macros.

The kit's SRAM layouts hold Metal1 pin shapes 1 nm off the 5 nm drawing grid (in
RM_IHPSG13_1P_BLDRV). The sign-off command treats those macros as black boxes where a level
places them itself, but not inside a hardened lane, so the top's DRC with the extra rules
flags them. This check passes only if every cell that draws off-grid shapes is one of the
kit's SRAM cells, and every cell outside them places its instances on the grid, so that no
shape of ours lies off the grid anywhere in the flat layout.
"""
import argparse
import sys

import klayout.db as db

GRID_UM = 0.005
KIT_MACRO_PREFIX = "RM_IHPSG13_"


def kit_cells(layout):
    """Every cell inside a kit SRAM macro, the macro's top cell included."""
    inside = set()
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name.startswith(KIT_MACRO_PREFIX):
            inside.add(index)
            inside.update(cell.called_cells())
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--layer", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="layers to check (default: every layer)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"off-grid: cannot read {args.gds}: {error}")
    grid = int(round(GRID_UM / layout.dbu))
    inside = kit_cells(layout)
    wanted = {tuple(int(v) for v in text.split("/")) for text in args.layer}
    layers = [index for index in layout.layer_indexes()
              if not wanted or (layout.get_info(index).layer, layout.get_info(index).datatype) in wanted]
    if wanted and len(layers) != len(wanted):
        sys.exit(f"off-grid: {args.gds} lacks some of the layers {' '.join(sorted(args.layer))}")
    print(f"off-grid: read {args.gds}, {layout.cells()} cells, {len(layers)} layers, grid {GRID_UM * 1000:.0f} nm")

    failures = []
    allowed = {}
    for index in range(layout.cells()):
        cell = layout.cell(index)
        for layer in layers:
            region = db.Region(cell.shapes(layer))
            if region.is_empty():
                continue
            count = region.grid_check(grid, grid).count()
            if not count:
                continue
            info = layout.get_info(layer)
            where = f"{cell.name} on {info.layer}/{info.datatype}: {count} off-grid edges"
            if index in inside:
                allowed[where] = count
            else:
                failures.append(where)
        if index in inside:
            continue
        for instance in cell.each_inst():
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            displacement = trans.disp
            if instance.is_complex() or displacement.x % grid or displacement.y % grid:
                failures.append(f"{cell.name} places {layout.cell(instance.cell_index).name} at {trans}, off the grid")

    for where in sorted(allowed):
        print(f"off-grid: inside the kit's SRAM: {where}")
    for where in failures:
        print(f"off-grid: FAIL {where}")
    print(f"off-grid: {'FAIL' if failures else 'PASS'}, {len(allowed)} kit cells with off-grid shapes, "
          f"{len(failures)} problems outside them")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
