#!/usr/bin/env python3
"""Supply current density, with the technology LEF's own vias placed in the supply nets too.

scripts/check_current_density.py reads only vias written as 'VIA name', while the kit's LEF
writes 'Via name' and indents its END lines, and it takes a via's metal from the wires around
it. A supply net that places such a via alone, as ECO 2's shields do, then has segments that
match no shape. This reads those vias and their metal as well and otherwise runs that check
unchanged.
"""
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_current_density as density  # noqa: E402


VIA_METAL = {}
original_read_def = density.read_def


def read_tech_vias(path):
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^\s*END \1\b", path.read_text(), re.S | re.M | re.I):
        cuts = defaultdict(int)
        shapes = []
        layer = None
        for statement in density.statements(body):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                cuts[layer] += 1
                shapes.append((layer, *(float(value) for value in words[1:5])))
        vias[name] = cuts
        VIA_METAL[name] = shapes
    if not vias:
        sys.exit(f"{path}: no via")
    return vias


def generated_metal(text, units):
    """Metal of each via that the DEF generates from a rule, in microns around its origin."""
    metal = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in density.statements(section.group(1) if section else ""):
        name = statement.split()[1]
        values = {key: [int(word) for word in words.split()]
                  for key, words in re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)((?: -?\d+)+)", statement)}
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if not layers or not {"CUTSIZE", "CUTSPACING", "ENCLOSURE"} <= set(values) or "+ OFFSET" in statement:
            continue
        rows, cols = values.get("ROWCOL", [1, 1])
        width = (cols * values["CUTSIZE"][0] + (cols - 1) * values["CUTSPACING"][0]) / units
        height = (rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]) / units
        bx, by, tx, ty = (value / units for value in values["ENCLOSURE"])
        metal[name] = [(layers.group(1), -width / 2 - bx, -height / 2 - by, width / 2 + bx, height / 2 + by),
                       (layers.group(2), -width / 2 - tx, -height / 2 - ty, width / 2 + tx, height / 2 + ty)]
    return metal


def read_def(path, net, macros, tech_vias):
    rects, placed, cells = original_read_def(path, net, macros, tech_vias)
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    generated = generated_metal(text, units)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    block = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?);", special.group(1), re.S | re.M)
    for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", block.group(1)):
        if name in generated:
            shapes = generated[name]
        elif name in tech_vias:
            shapes = [shape for shape in VIA_METAL[name] if shape[0] != tech_vias[name][0]]
        else:
            continue
        for layer, x0, y0, x1, y1 in shapes:
            box = (float(x) / units + x0, float(y) / units + y0, float(x) / units + x1, float(y) / units + y1)
            rects[layer].add(box, box)
    return rects, placed, cells


density.read_tech_vias = read_tech_vias
density.read_def = read_def

if __name__ == "__main__":
    density.main()
