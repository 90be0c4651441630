# laypnr hook before global routing at the top (BUS_ROUTING_TCL)
# The bus's crossing is held to Metal5 and TopMetal1, which cross the spine's macros, so that
# it stays out of the 40 um strips beside u_buf0 and u_buf1. Repeaters added later inherit it.
source $::env(FLOW_DIR)/top/bus_nets.tcl
set bus_nets [bus_path_nets]
set_net_routing -layers Metal5-TopMetal1 [get_nets $bus_nets]
utl::info FLW 916 "[llength $bus_nets] bus nets held to Metal5 and TopMetal1"
