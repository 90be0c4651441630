# ECO 2: the nets that shields alone leave over the bound are routed again with room for a
# shield on either side, while every other net keeps its wiring exactly.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO2_START) $::env(ECO2_SDC)

set block [ord::get_db_block]

# Nets to route again
set reroute {}
set channel [open $::env(ECO2_REROUTE)]
while {[gets $channel line] >= 0} {
  set words [split [string trim [lindex [split $line "#"] 0]]]
  if {[lindex $words end] ne "reroute"} {
    continue
  }
  set name [lindex $words 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 980 "ECO 2: $name is no routed net"
  }
  dict set reroute $name $net
}
close $channel

# Hold every other net
# The router moves neighbours that stand in its way, whatever their wire type, so each held
# net's wire is detached for the route and its shapes stand in as fixed special wires.
proc via_offset {via} {
  set x1 {}
  foreach box [$via getBoxes] {
    if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
    if {![info exists y1] || [$box yMin] < $y1} { set y1 [$box yMin] }
  }
  list $x1 $y1
}

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set stand_in [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [via_offset $via] offset_x offset_y
      set x [expr {[$shape xMin] - $offset_x}]
      set y [expr {[$shape yMin] - $offset_y}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $stand_in [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
      }
    } else {
      odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $stand_in]
}
utl::info FLW 981 "ECO 2: [llength $held] nets held, [dict size $reroute] to route again"

# Listed nets: spacing that keeps the neighbouring track free for a shield
create_ndr -name eco2_shield -spacing {Metal2 0.76 Metal3 0.64 Metal4 0.76 Metal5 0.64}
dict for {name net} $reroute {
  odb::dbWire_destroy [$net getWire]
  assign_ndr -ndr eco2_shield -net $name
  set_net_routing -layers Metal2-Metal5 $name
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_reroute_drc.rpt -bridge_antennas -verbose 1

# Held nets back as they were
foreach item $held {
  lassign $item net wire stand_in
  odb::dbSWire_destroy $stand_in
  $net clearSpecial
  $wire attach $net
}

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco2_reroute_check.rpt
set markers [drt::detailed_route_num_drvs]
if {$markers != 0} {
  utl::error FLW 982 "ECO 2: $markers routing rule violations after the route"
}
utl::info FLW 983 "ECO 2: [dict size $reroute] nets routed again, no routing rule violation"

write_db $::env(ECO2_OUT).odb
write_def $::env(ECO2_OUT).def
