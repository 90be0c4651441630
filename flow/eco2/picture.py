# A window of two GDS files, one above the other, on a few layers, with the metal that the second
# adds drawn solid in blue:
# klayout -zz -r picture.py -rd before=A.gds -rd after=B.gds -rd lyp=LAYERS.lyp -rd box=x1,y1,x2,y2 -rd png=OUT.png
import pya

LAYERS = {"Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "Via4": (66, 0)}

x1, y1, x2, y2 = (float(value) for value in box.split(","))
window = pya.DBox(x1, y1, x2, y2)
height = y2 - y1

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("eco2_window")
added = picture.layer(1000, 0)
kept = {}
for index, path in enumerate((before, after)):
    source = pya.Layout()
    source.read(path)
    cell = source.top_cell()
    shift = pya.DTrans(0, (1 - index) * (height + 2.0) - y1)
    for name, (number, datatype) in LAYERS.items():
        layer = source.find_layer(number, datatype)
        if layer is None:
            continue
        region = pya.Region(cell.begin_shapes_rec_touching(layer, window.to_itype(source.dbu)))
        region &= pya.Region(window.to_itype(source.dbu))
        target = picture.layer(number, datatype)
        top.shapes(target).insert(region.transformed(shift.to_itype(source.dbu)))
        if index == 0:
            kept[name] = region
        elif name != "Via4":
            top.shapes(added).insert((region - kept[name]).transformed(shift.to_itype(source.dbu)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.load_layer_props(lyp)
marker = pya.LayerPropertiesNode()
marker.source = "1000/0"
marker.fill_color = 0x1f4fd0
marker.frame_color = 0x1f4fd0
marker.dither_pattern = 0
view.insert_layer(view.end_layers(), marker)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(x1, -1.0, x2, 2 * height + 3.0))
view.save_image(png, 1200, 1000)
print(f"picture: {png}")
