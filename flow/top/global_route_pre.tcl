# Before global routing at the top
source $::env(FLOW_DIR)/top/lane_diodes.tcl
source $::env(BUS_ROUTING_TCL)
