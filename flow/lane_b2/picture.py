# Picture of a placed B2 lane: klayout -zz -r picture.py -rd layout=IN.def -rd lefs="A.lef B.lef" -rd png=OUT.png
import re

import pya

sizes = {}
for path in lefs.split():
    master = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))

with open(layout) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


numbers = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
die = pya.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

places = {}
banks = set()
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section("COMPONENTS")):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    places[name] = (master, pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if master.startswith("RM_IHPSG13_"):
        banks.add(name)
if len(banks) != 4:
    raise RuntimeError(f"expected four banks in {layout}, found {len(banks)}")

# Flops that share a net with a bank pin
access = set()
for net in section("NETS").split(";"):
    members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net)
    if any(member in banks for member in members):
        access.update(m for m in members if m in places and places[m][0].startswith("sg13g2_sdf"))

# Cells in grey, banks in blue, access registers in orange, soft blockages hatched, pins in red
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("lane")
kinds = {"outline": 0xa0a0a0, "cells": 0xb8b8b8, "blockages": 0xd0e8ff, "banks": 0x3060c0,
         "access": 0xf08000, "pins": 0xe00000}
layers = {kind: picture.layer(pya.LayerInfo(number, 0, kind)) for number, kind in enumerate(kinds)}
top.shapes(layers["outline"]).insert(die)
for name, (_, box) in places.items():
    kind = "banks" if name in banks else "access" if name in access else "cells"
    top.shapes(layers[kind]).insert(box)
for block in re.findall(r"-\s+PLACEMENT\s+\+\s+SOFT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        section("BLOCKAGES") if "\nBLOCKAGES " in text else ""):
    x0, y0, x1, y1 = (int(value) / units for value in block)
    top.shapes(layers["blockages"]).insert(pya.DBox(x0, y0, x1, y1))
for x, y in re.findall(r"\+\s+USE\s+SIGNAL[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("PINS")):
    centre = pya.DPoint(int(x) / units, int(y) / units)
    top.shapes(layers["pins"]).insert(pya.DBox(centre.x - 4, centre.y - 1.5, centre.x + 4, centre.y + 1.5))

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
for layer in view.each_layer():
    kind = picture.get_info(layer.layer_index()).name
    layer.fill_color = kinds[kind]
    layer.frame_color = kinds[kind]
    layer.dither_pattern = {"outline": 1, "blockages": 5}.get(kind, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 900)
print(f"picture: {len(places)} cells, {len(access)} access registers")
