# Before global routing at the top B2
source $::env(FLOW_DIR)/top_b2/lane_diodes.tcl
source $::env(BUS_ROUTING_TCL)
