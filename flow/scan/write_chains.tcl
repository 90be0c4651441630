# Chain definitions of a saved layout (ODB_FILE) into CHAIN_FILE. A top also needs the chain
# definitions of its lane (LANE_CHAIN_FILE), whose cells it lists under each lane's name.

source [file join [file dirname [info script]] trace.tcl]

read_db $::env(ODB_FILE)
set lane_chains {}
if {[info exists ::env(LANE_CHAIN_FILE)] && $::env(LANE_CHAIN_FILE) ne ""} {
  set lane_chains [scan_read_chains $::env(LANE_CHAIN_FILE)]
}
scan_write_chains $::env(CHAIN_FILE) [scan_trace $lane_chains] [file tail $::env(ODB_FILE)]
