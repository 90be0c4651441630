#!/usr/bin/env python3
"""Per-layer XOR of two GDS layouts, flattened, with each layer named and classed from the kit's layer table.

Labels are compared by position only, as 2 x 2 nm markers, because the XOR works on polygons.
"""
import argparse
import concurrent.futures
import hashlib
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DEFAULT_LAYER_TABLE = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

METAL_VIA = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
             "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
BACK_END = {"MIM", "Vmim", "Passiv", "dfpad", "ThinFilmRes", "Polimide"}
MARKERS = {"Substrate", "TEXT", "DigiBnd", "DigiSub", "SRAM", "Recog", "prBoundary", "NoRCX", "RES", "TRANS",
           "IC", "NoDRC", "EdgeSeal", "HeatTrans", "HeatRes", "NoMetFiller", "RadHard", "MemCap",
           "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}
ANNOTATION_PURPOSES = {"label", "pin", "net", "boundary", "text", "res", "noqrc", "nofill", "lvs",
                       "iprobe", "diffprb"}
ALLOWED = {"metal": {"metal/via", "other"}, "none": set()}
TEXT_MARKER_DBU = 1
PAIR = None


class CannotRun(Exception):
    pass


def layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        numbers = source.split("@")[0].split("/")
        if len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names.setdefault((int(numbers[0]), int(numbers[1])), name)
    if not names:
        raise CannotRun(f"no layers in {path}")
    return names


def layer_class(name):
    if name is None:
        return "unmapped"
    layer, _, purpose = name.partition(".")
    if layer in MARKERS or purpose in ANNOTATION_PURPOSES:
        return "other"
    if layer in METAL_VIA:
        return "metal/via"
    if layer in BACK_END:
        return "back-end"
    return "front-end"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Report:
    def __init__(self):
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(self.lines) + "\n")


def read_gds(path, report, cache):
    if path in cache:
        return cache[path]
    if not Path(path).is_file():
        raise CannotRun(f"no such GDS: {path}")
    report.say(f"mask xor: sha256 {sha256(path)}  {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    cache[path] = layout
    return layout


def pick_cell(layout, path, name=None):
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:5])}), name one")
        return tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise CannotRun(f"no cell {name} in {path}")
    return cell


def used_layers(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def xor_layer(key):
    store = db.DeepShapeStore()
    store.text_enlargement = TEXT_MARKER_DBU
    regions = [db.Region(layout.begin_shapes(cell, layout.find_layer(*key)), store) for layout, cell in PAIR]
    difference = (regions[0] ^ regions[1]).flatten().merged()
    return difference.area(), difference.count()


def xor_layers(first, second, keys, workers):
    """XOR area (dbu squared) and flat polygon count of each layer, in deep mode, one layer per process."""
    global PAIR
    for layout, _ in (first, second):
        for key in keys:
            if layout.find_layer(*key) is None:
                layout.layer(*key)
    PAIR = (first, second)

    # The workers are forked, so they share the layouts read here; the largest layers go first.
    def weight(key):
        layout, _ = first
        index = layout.find_layer(*key)
        return sum(cell.shapes(index).size() for cell in layout.each_cell())

    ordered = sorted(keys, key=weight, reverse=True)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers, mp_context=context) as pool:
        return dict(zip(ordered, pool.map(xor_layer, ordered)))


def layers_text(count):
    return f"{count} layer" if count == 1 else f"{count} layers"


def compare(report, title, first, second, allow, names, workers):
    """Prints one comparison's table and returns the classes of the layers that differ, or raises."""
    (old_layout, old_cell), (new_layout, new_cell) = first, second
    if old_layout.dbu != new_layout.dbu:
        raise CannotRun(f"{title}: database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    keys = sorted(used_layers(old_layout, old_cell) | used_layers(new_layout, new_cell))
    if not keys:
        raise CannotRun(f"{title}: no layer holds a shape")

    start = time.monotonic()
    results = xor_layers(first, second, keys, workers)
    seconds = time.monotonic() - start

    report.say(f"mask xor: {title}, {layers_text(len(keys))}, allow {allow}, {seconds:.0f} s")
    differing = [key for key in keys if results[key][0] or results[key][1]]
    if not differing:
        report.say("  no layer differs")
        return []
    report.say(f"  {'layer':<20} {'gds':>7} {'xor um2':>14} {'shapes':>8}  class")
    area_unit = old_layout.dbu * old_layout.dbu
    classes = []
    for key in differing:
        name = names.get(key)
        kind = layer_class(name)
        area, count = results[key]
        verdict = "" if kind in ALLOWED[allow] else "  not allowed"
        report.say(f"  {name or '-':<20} {key[0]:>3}/{key[1]:<3} {area * area_unit:>14.6f} {count:>8}  {kind}{verdict}")
        classes.append(kind)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path)
    parser.add_argument("--new", required=True, type=Path)
    parser.add_argument("--cell", help="compare this cell of both files instead of their top cells")
    parser.add_argument("--allow", choices=sorted(ALLOWED), default="none",
                        help="metal: only metal, via and annotation layers may differ; none: nothing may")
    parser.add_argument("--inner-cell", help="a cell placed inside --new, which must equal the top cell of --inner-gds")
    parser.add_argument("--inner-gds", type=Path)
    parser.add_argument("--layer-table", type=Path, default=DEFAULT_LAYER_TABLE, help="the kit's KLayout .lyp")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each")
    parser.add_argument("--report", type=Path, help="also write the tables to this file")
    args = parser.parse_args()
    if bool(args.inner_cell) != bool(args.inner_gds):
        parser.error("--inner-cell and --inner-gds go together")

    report = Report()
    try:
        names = layer_table(args.layer_table)
        cache = {}
        old = read_gds(args.old, report, cache)
        new = read_gds(args.new, report, cache)
        old_cell = pick_cell(old, args.old, args.cell)
        new_cell = pick_cell(new, args.new, args.cell)
        title = f"{old_cell.name} of {args.old} against {new_cell.name} of {args.new}"
        failures = []
        classes = compare(report, title, (old, old_cell), (new, new_cell), args.allow, names, args.threads)
        refused = sorted({kind for kind in classes if kind not in ALLOWED[args.allow]})
        if refused:
            failures.append(f"old/new differ on {', '.join(refused)} layers")
        summary = f"old/new differ on {layers_text(len(classes))}" if classes else "old/new equal"

        if args.inner_cell:
            outer_top = pick_cell(new, args.new)
            inner_cell = pick_cell(new, args.new, args.inner_cell)
            if inner_cell.cell_index() not in outer_top.called_cells():
                raise CannotRun(f"{args.inner_cell} is not placed under {outer_top.name} in {args.new}")
            placed = sum(1 for instance in outer_top.each_inst() if instance.cell_index == inner_cell.cell_index())
            reference = read_gds(args.inner_gds, report, cache)
            reference_cell = pick_cell(reference, args.inner_gds)
            title = (f"{inner_cell.name} inside {args.new} ({placed} placed in {outer_top.name}) "
                     f"against {reference_cell.name} of {args.inner_gds}")
            inner = compare(report, title, (new, inner_cell), (reference, reference_cell), "none", names, args.threads)
            if inner:
                failures.append(f"{args.inner_cell} inside the new layout differs from {args.inner_gds} "
                                f"on {layers_text(len(inner))}")
            summary += f", {args.inner_cell} equals its own GDS"
    except (CannotRun, RuntimeError, OSError, concurrent.futures.BrokenExecutor) as error:
        report.say(f"mask xor: ERROR, {error}")
        if args.report:
            report.write(args.report)
        sys.exit(2)

    if failures:
        report.say(f"mask xor: FAIL, {'; '.join(failures)}")
    else:
        report.say(f"mask xor: PASS, {summary}, allow {args.allow}")
    if args.report:
        report.write(args.report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
