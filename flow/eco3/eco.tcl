# Functional ECO on the routed top: the plan's cells and rewires, the gates left dead swept,
# new flops stitched into the nearest scan chains, then placement of the new cells with the
# others locked, repair of the new nets, incremental routing and fill.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source $::env(FLOW_DIR)/scan/trace.tcl
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc eco_error {message} {
  utl::error FLW 960 $message
}

proc eco_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Start
set diode_master [$db findMaster sg13g2_antennanp]
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set start_count [dict size $start_cells]
global_route -start_incremental
set touched {}

# New cells
# Each starts at the middle of the old endpoints that it feeds, where detailed placement
# then finds it a free site.
set scan_twins {}
set positions {}
foreach cell $eco_cells {
  lassign $cell name master_name state pins anchors
  set master [$db findMaster $master_name]
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
  if {$state && $twin ne "NULL" && $twin ne $master} {
    set master $twin
    lappend scan_twins $name
  }
  if {$master eq "NULL"} {
    eco_error "no master $master_name for $name"
  }
  set xs 0
  set ys 0
  set count 0
  foreach anchor $anchors {
    set anchor_inst [$block findInst $anchor]
    if {$anchor_inst eq "NULL"} {
      eco_error "anchor $anchor of $name is not in the layout"
    }
    lassign [eco_location $anchor_inst] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {$count == 0} {
    eco_error "$name has no anchor"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set positions $name [list $x $y]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [$mterm getName]] connect $net
      dict set touched ${name}_net 1
    }
  }
}

# The copy of an existing signal nearest a point: the net itself or one behind its buffers.
# A clock is taken only from a leaf net of the same polarity that clocks registers, so that a
# new flop joins the tree at its bottom level; the tree is built of buffers and inverters.
proc eco_nearest {net x y clock} {
  set best "NULL"
  set best_distance -1
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] candidate inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$candidate getName]]} {
      continue
    }
    dict set seen [$candidate getName] 1
    set distance -1
    set sinks 0
    foreach iterm [eco_loads $candidate] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[eco_is_buffer $inst] || ($clock && [string match sg13g2_inv_* $master])} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
        }
        continue
      }
      if {$clock && ($inverted || [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      incr sinks
      lassign [eco_location $inst] sink_x sink_y
      set d [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
      }
    }
    if {$sinks && ($best_distance < 0 || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    if {$clock} {
      eco_error "no leaf of clock net [$net getName] clocks a register"
    }
    return $net
  }
  return $best
}

set tie_count 0
proc eco_reference {reference x y {clock 0}} {
  global block db prefix touched tie_count
  set rest [lassign $reference kind]
  switch -- $kind {
    new {
      lassign $rest name pin
      set net [$block findNet ${name}_net]
      if {$net eq "NULL"} {
        eco_error "no new net ${name}_net"
      }
      return $net
    }
    pin - endpoint {
      lassign $rest name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        eco_error "no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        eco_error "$name/$pin has no net"
      }
      if {$kind eq "endpoint"} {
        return $net
      }
      return [eco_nearest $net $x $y $clock]
    }
    net {
      set net [$block findNet [lindex $rest 0]]
      if {$net eq "NULL"} {
        eco_error "no net [lindex $rest 0] in the layout"
      }
      return [eco_nearest $net $x $y $clock]
    }
    port {
      set bterm [$block findBTerm [lindex $rest 0]]
      if {$bterm eq "NULL"} {
        eco_error "no port [lindex $rest 0]"
      }
      return [eco_nearest [$bterm getNet] $x $y $clock]
    }
    tie {
      set master [$db findMaster [expr {[lindex $rest 0] eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set name ${prefix}_tie_[incr tie_count]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst getFirstOutput] connect $net
      dict set touched ${name}_net 1
      return $net
    }
  }
  eco_error "unknown reference $reference"
}

foreach cell $eco_cells {
  lassign $cell name master_name state pins anchors
  set inst [$block findInst $name]
  lassign [dict get $positions $name] x y
  foreach pin $pins {
    set clock [expr {[lindex $pin 0] in {CLK GATE GATE_N}}]
    set net [eco_reference [lrange $pin 1 end] $x $y $clock]
    [$inst findITerm [lindex $pin 0]] connect $net
    dict set touched [$net getName] 1
  }
}

# Clock leaves
# The tree's leaf drivers already carry the library's fanout limit, so the new flops on a leaf
# get drivers of their own: a copy of a leaf driver of the same tree, on that driver's input
# net, so at the same depth and polarity, for each group of at most eight flops. The copy goes
# on the nearest leaf driver whose input net still has room below the limit, and sits among
# its flops.
set fanout_limit 8

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc eco_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The net at the top of the buffers and inverters above a clock net
proc eco_tree_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Leaf drivers of every tree, by the tree's root
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst getFirstOutput] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$out getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_flops 1
      break
    }
  }
  if {$clocks_flops && [dict exists $start_cells [$inst getName]]} {
    dict lappend leaf_drivers [eco_tree_root $out] $inst
  }
}

set leaf_groups {}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict lappend leaf_groups [eco_tree_root [$clock_pin getNet]] $inst
}
set leaf_count 0
dict for {root flops} $leaf_groups {
  if {![dict exists $leaf_drivers $root]} {
    eco_error "no leaf driver in the clock tree of $root"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [eco_location $a] 0] - [lindex [eco_location $b] 0]}
  }}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $fanout_limit} {
    set group [lrange $flops $first [expr {$first + $fanout_limit - 1}]]
    set xs 0
    set ys 0
    foreach flop $group {
      lassign [eco_location $flop] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $group]}]
    set y [expr {$ys / [llength $group]}]
    set best "NULL"
    set best_distance -1
    foreach driver [dict get $leaf_drivers $root] {
      set feed [[$driver findITerm A] getNet]
      if {[eco_load_count $feed] >= $fanout_limit} {
        continue
      }
      lassign [eco_location $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      eco_error "no leaf driver of $root has room for another copy"
    }
    set feed [[$best findITerm A] getNet]
    set name ${prefix}_clock_leaf_[incr leaf_count]
    set copy [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy getFirstOutput] connect $net
    foreach flop $group {
      set old [[$flop findITerm CLK] getNet]
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
      dict set touched [$old getName] 1
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set touched [$net getName] 1
    dict set touched [$feed getName] 1
    utl::info FLW 967 "clock: [llength $group] new flops on $name, a copy of [$best getName]\
      ([format %.1f [expr {$best_distance / double($dbu)}]] um away)"
  }
}
utl::info FLW 966 "$leaf_count clock leaf drivers added for the new flops"

# Rewires, then the sweep of what they left without loads
# A register whose clock changes edge is rewired like a new flop's clock pin: to the nearest
# leaf of that polarity, not to the tree's net where the plan found the function.
set sweep {}
set clock_rewires {}
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no endpoint $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lassign [eco_location $inst] x y
  set net [eco_reference $reference $x $y [expr {$pin in {CLK GATE GATE_N}}]]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] 1
  if {$pin eq "CLK"} {
    dict lappend clock_rewires [$net getName] $inst
  }
  if {$old ne "NULL"} {
    lappend sweep $old
    dict set touched [$old getName] 1
  }
}
# The leaf's driver was sized for its own flops, so the rewired ones get a driver of their own:
# a copy on the same input net, of four times the least strength, among them.
set rewire_leaf_count 0
dict for {net_name flops} $clock_rewires {
  set net [$block findNet $net_name]
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    eco_error "rewired clock net $net_name has no buffer or inverter to copy"
  }
  set master [$db findMaster [regsub {_[0-9]+$} [[$driver getMaster] getName] _4]]
  set feed [[$driver findITerm A] getNet]
  set xs 0
  set ys 0
  foreach flop $flops {
    lassign [eco_location $flop] x y
    incr xs $x
    incr ys $y
  }
  set name ${prefix}_clock_rewire_[incr rewire_leaf_count]
  set copy [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy getFirstOutput] connect $leaf
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
  }
  $copy setLocation [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]
  $copy setPlacementStatus PLACED
  dict set touched [$leaf getName] 1
  dict set touched [$feed getName] 1
  utl::info FLW 969 "clock: [llength $flops] rewired flops on $name, a [$master getName] on the input of [$driver getName]"
}

foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sweep $net
    }
  }
  odb::dbInst_destroy $inst
}

# A gate, buffer or tie whose output nothing reads goes, with the antenna diodes on that net,
# and its inputs are looked at in turn. Registers and macros stay.
set swept_cells {}
while {[llength $sweep]} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_*df* [$master getName]] ||
        [string match sg13g2_*dl* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        if {$input ni $sweep} {
          lappend sweep $input
        }
        dict set touched [$input getName] 1
      }
    }
    dict set swept_cells [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $diode_master} {
      dict set swept_cells [$inst getName] sg13g2_antennanp
      odb::dbInst_destroy $inst
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 961 "[llength $eco_cells] cells added, [llength $eco_rewires] endpoints rewired,\
  [dict size $swept_cells] cells swept"

# Scan
# New flops that the scan clock drives join the chain whose link passes nearest them, where
# its two ends are flops of the same clock, while no chain grows past 4% over the mean.
set scan_enable_default [$block findNet scan_en]
set lane_chains [scan_read_chains $::env(LANE_CHAIN_FILE)]
set chains [scan_trace $lane_chains]
set total 0
set lengths {}
foreach chain $chains {
  lassign $chain scan_in scan_out flops cells
  lappend lengths $flops
  incr total $flops
}
set new_flops {}
foreach name $scan_twins {
  set inst [$block findInst $name]
  if {[scan_clock_root [scan_net_of $inst CLK] test] eq "clk"} {
    lappend new_flops $name
  } else {
    eco_error "new flop $name is not on the scan clock"
  }
}
set limit [expr {int(floor(1.04 * ($total + [llength $new_flops]) / double([llength $chains])))}]
set links {}
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out flops cells
  for {set n 0} {$n < [llength $cells] - 1} {incr n} {
    lassign [lindex $cells $n] kind_a name_a domain_a xa ya
    lassign [lindex $cells [expr {$n + 1}]] kind_b name_b domain_b xb yb
    if {$kind_a eq "flop" && $kind_b eq "flop" && ![string match */* $name_a] && ![string match */* $name_b]} {
      lappend links [list $index $name_a $name_b $domain_a $domain_b $xa $ya $xb $yb]
    }
  }
  incr index
}
set stitched {}
foreach name [lsort $new_flops] {
  set inst [$block findInst $name]
  set domain [scan_clock_root [scan_net_of $inst CLK] func]
  lassign [dict get $positions $name] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best {}
  set best_cost 0
  set position 0
  foreach link $links {
    lassign $link chain name_a name_b domain_a domain_b xa ya xb yb
    if {$domain_a eq $domain && $domain_b eq $domain && [lindex $lengths $chain] < $limit} {
      set cost [expr {hypot($xa - $x, $ya - $y) + hypot($x - $xb, $y - $yb) - hypot($xa - $xb, $ya - $yb)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $position $link]
        set best_cost $cost
      }
    }
    incr position
  }
  if {$best eq ""} {
    eco_error "no scan link for $name in domain $domain"
  }
  lassign $best position link
  lassign $link chain name_a name_b domain_a domain_b xa ya xb yb
  set after [$block findInst $name_b]
  set scan_in [$after findITerm SCD]
  set into [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [scan_net_of $inst Q]
  [$inst findITerm SCD] connect $into
  [$inst findITerm SCE] connect [scan_net_of $after SCE]
  foreach net [list $into [scan_net_of $inst Q] [scan_net_of $after SCE]] {
    dict set touched [$net getName] 1
  }
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  set links [lreplace $links $position $position \
    [list $chain $name_a $name $domain_a $domain $xa $ya $x $y] \
    [list $chain $name $name_b $domain $domain_b $x $y $xb $yb]]
  lappend stitched "$name chain $chain after $name_a, [format %.1f $best_cost] um"
}
foreach line $stitched {
  utl::info FLW 962 "scan: $line"
}
utl::info FLW 963 "[llength $new_flops] flops stitched; chain lengths now [lsort -integer $lengths], limit $limit"

# Hold margin
# Each input listed in ECO_HOLD_FILE gets a delay cell in front of it, placed beside it.
set hold_count 0
if {[info exists ::env(ECO_HOLD_FILE)]} {
  set channel [open $::env(ECO_HOLD_FILE)]
  set delay_master [$db findMaster sg13g2_dlygate4sd1_1]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      eco_error "no instance $name for a delay cell"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block $delay_master ${prefix}_hold_[incr hold_count]]
    set delayed [odb::dbNet_create $block ${prefix}_hold_${hold_count}_net]
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    lassign [eco_location $inst] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    dict set touched [$net getName] 1
    dict set touched [$delayed getName] 1
  }
  close $channel
}
utl::info FLW 968 "$hold_count delay cells added for hold"

# Placement
# Cells that were there before are locked, so that only new cells take sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# Repair of the new logic
# Old cells, and nets that the ECO did not touch, are left as they are, since their timing was
# closed on extracted wires that the estimate here would only approximate.
estimate_parasitics -placement
foreach inst $locked {
  $inst setDoNotTouch 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min

# Routing of every net whose pins changed
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 964 "$rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr added
  }
}
utl::info FLW 965 "ECO: $added cells added, [dict size $swept_cells] removed, $rerouted nets routed again"
set channel [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach name [lsort [dict keys $swept_cells]] {
  puts $channel "removed $name [dict get $swept_cells $name]"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
dict for {net_name flops} $clock_rewires {
  foreach flop $flops {
    puts $channel "reclocked [$flop getName] [[$flop getMaster] getName]"
  }
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
