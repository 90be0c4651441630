# Picture of a GDS: klayout -zz -r gds_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 960, 800)
