# ECO 3's timing stage on the mended, routed top (ECO_START), as the flow variant eco3
#
# Two lists, each line split on spaces so that names keep their brackets:
# - ECO_TIMING_PLAN: "buffer INSTANCE PIN MASTER" puts a new cell of MASTER beside the driver
#   INSTANCE/PIN and moves every load of the driver's net behind it. It serves a weak old driver
#   with a long net, which the stage may neither resize nor move.
# - ECO_HOLD_FILE: "INSTANCE PIN SLACK", from flat timing at the fast corner (flat_hold.tcl): each
#   input gets a delay cell in front of it, placed beside it.
# New cells are named PREFIX_timing_N, their nets PREFIX_timing_N_net. Old cells stay where they
# are; only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

proc timing_error {message} {
  utl::error FLW 971 $message
}

# An instance by the name that a netlist or a report gives; the database keeps brackets escaped.
proc timing_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    timing_error "no instance $name"
  }
  return $inst
}

proc timing_lines {path} {
  set lines {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} {
      continue
    }
    lappend lines [regexp -all -inline {\S+} $line]
  }
  close $channel
  return $lines
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

set touched {}
set count 0
set buffered {}
set delayed {}

# Buffers after weak drivers
foreach fields [timing_lines $::env(ECO_TIMING_PLAN)] {
  lassign $fields kind name pin master_name
  if {$kind ne "buffer" || [llength $fields] != 4} {
    timing_error "plan line not understood: $fields"
  }
  set inst [timing_inst $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
    timing_error "$name has no output $pin"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    timing_error "no cell $master_name"
  }
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] != 0} {
    timing_error "net [$net getName] of $name/$pin has no loads, or drives a port"
  }
  incr count
  set buffer [odb::dbInst_create $block $master ${prefix}_timing_$count]
  set driven [odb::dbNet_create $block ${prefix}_timing_${count}_net]
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] 1
  dict set touched [$driven getName] 1
  lappend buffered "[$buffer getName] $master_name after $name/$pin, [llength $loads] loads from [$net getName]"
}

# Delay cells for hold
set delay_master [$db findMaster sg13g2_dlygate4sd1_1]
set seen {}
foreach fields [timing_lines $::env(ECO_HOLD_FILE)] {
  lassign $fields name pin
  if {[dict exists $seen "$name $pin"]} {
    continue
  }
  dict set seen "$name $pin" 1
  set inst [timing_inst $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
    timing_error "$name has no input $pin"
  }
  set net [$iterm getNet]
  incr count
  set delay [odb::dbInst_create $block $delay_master ${prefix}_timing_$count]
  set late [odb::dbNet_create $block ${prefix}_timing_${count}_net]
  $iterm disconnect
  $iterm connect $late
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $late
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  dict set touched [$net getName] 1
  dict set touched [$late getName] 1
  lappend delayed "[$delay getName] in front of $name/$pin"
}
if {$count == 0} {
  timing_error "neither list names a change"
}
global_connect
foreach line [concat $buffered $delayed] {
  utl::info FLW 972 "timing: $line"
}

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

# Setup room of the delayed inputs, in the flow's own view (lane views, placement estimate)
estimate_parasitics -placement
set tight 0
foreach line $delayed {
  set pin_name [lindex $line end]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [timing_inst $block $inst_name]
  set pin [get_pins [$inst getName]/[string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $::env(ECO_TIMING_SETUP_ROOM)} {
    utl::warn FLW 973 "setup of $pin_name is $slack ns after its delay cell"
    incr tight
  }
}
if {$tight} {
  timing_error "$tight delayed inputs have less than $::env(ECO_TIMING_SETUP_ROOM) ns of setup"
}

# Routing of the touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_timing_route_drc.rpt \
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
set channel [open $::env(REPORTS_DIR)/eco_timing_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
utl::info FLW 974 "timing ECO: [llength $buffered] buffers and [llength $delayed] delay cells added, [dict size $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
