# Load repair after global routing
# Timing repair at this step resizes cells across the whole design, and some drivers of long
# nets end close to their capacitance limit. The platform's layer capacitances come from small
# blocks, and here read 1.7 times low on Metal5, where the middle channels pack the port wires.
# Loads are therefore estimated again with capacitances fitted to this layout's extraction
# (fF/um: 0.107 Metal2, 0.195 Metal3, 0.131 Metal4, 0.145 Metal5, 0.170 TopMetal1) and repaired
# with a margin for the dense runs, which extract up to 1.3 times the fit, and for the slow
# corner's 12% on extracted capacitance. The next stage reads the platform's values again.
set_layer_rc -layer Metal2 -capacitance 1.07e-04
set_layer_rc -layer Metal3 -capacitance 1.95e-04
set_layer_rc -layer Metal4 -capacitance 1.31e-04
set_layer_rc -layer Metal5 -capacitance 1.45e-04
set_layer_rc -layer TopMetal1 -capacitance 1.70e-04
estimate_parasitics -global_routing
repair_design -cap_margin $::env(TOP_CAP_MARGIN)
detailed_placement
check_placement

# Route again from scratch. An incremental route left one gcell edge a track over, and the
# whole top routes globally in a few seconds.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
