# ECO 2 on a routed database: the shields' supply metal added, checked against the routing rules

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO2_START) $::env(ECO2_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# One special wire per supply net holds the shields, stubs and vias
set wires {}
set count 0
set channel [open $::env(ECO2_SHAPES)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  if {![dict exists $wires $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      utl::error FLW 972 "ECO 2: $name is not a supply net"
    }
    dict set wires $name [odb::dbSWire_create $net ROUTED]
  }
  set wire [dict get $wires $name]
  if {[lindex $fields 1] eq "via"} {
    set via [$tech findVia [lindex $fields 2]]
    if {$via eq "NULL"} {
      utl::error FLW 973 "ECO 2: no via [lindex $fields 2]"
    }
    odb::dbSBox_create $wire $via [lindex $fields 3] [lindex $fields 4] NONE
  } else {
    set layer [$tech findLayer [lindex $fields 2]]
    lassign [lrange $fields 3 6] x1 y1 x2 y2

    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
  }
  incr count
}
close $channel
utl::info FLW 974 "ECO 2: $count shapes added to the supply nets"

# The shields must add no violation: a marker here stops the stage
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco2_drc.rpt
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  utl::error FLW 970 "ECO 2: $markers routing rule violations after the shields"
}
utl::info FLW 971 "ECO 2: no routing rule violation"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
