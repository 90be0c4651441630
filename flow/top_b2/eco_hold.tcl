# Hold ECO on the routed top B2

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster sg13g2_dlygate4sd1_1]

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

# Delay cells
# Lines are split on spaces, not read as Tcl lists, so that the names keep their escaped brackets.
set touched {}
set count 0
set channel [open $::env(ECO_HOLD_FILE)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "no instance $name for a delay cell"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  incr count
  set delay [odb::dbInst_create $block $delay_master eco_hold_$count]
  set delayed [odb::dbNet_create $block eco_hold_${count}_net]
  $iterm disconnect
  $iterm connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  dict set touched [$net getName] 1
  dict set touched [$delayed getName] 1
}
close $channel
if {$count == 0} {
  utl::error FLW 992 "no input listed in $::env(ECO_HOLD_FILE)"
}
global_connect

# Placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing of the touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 993 "hold ECO: $count delay cells added, [dict size $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
