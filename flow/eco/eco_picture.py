# Picture of an ECO's cells on its layout:
#   klayout -zz -r eco_picture.py -rd layout=IN.def -rd lefs="A.lef B.lef" -rd prefix=eco1_ -rd png=OUT.png
# The cells whose names start with the prefix are drawn in red over the placement, zoomed to
# the area that they cover.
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

units = 1000.0
cells = []
with open(layout) as source:
    text = source.read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = float(match.group(1))
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if name.startswith(prefix) and master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((int(x) / units, int(y) / units, width, height))
if not cells:
    raise RuntimeError(f"no cell named {prefix}* in {layout}")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_via_geometry = False
config.produce_regions = False

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
cellview = view.cellview(index)
target = cellview.layout()
top = cellview.cell
marks = target.layer(pya.LayerInfo(1000, 0, "ECO"))
area = pya.DBox()
for x, y, width, height in cells:
    box = pya.DBox(x, y, x + width, y + height)
    top.shapes(marks).insert(box)
    area += box
view.add_missing_layers()
for layer in view.each_layer():
    if layer.layer_index() == marks:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
margin = max(area.width(), area.height()) * 0.15
view.zoom_box(area.enlarged(margin, margin))
view.save_image(png, 1200, 1200)
print(f"eco picture: {len(cells)} cells in {area.width():.0f} x {area.height():.0f} um")
