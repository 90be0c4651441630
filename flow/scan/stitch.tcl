# Scan chain stitch by placement

source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_dir [file dirname [info script]]
set request_file $::env(RESULTS_DIR)/scan_request.txt
set plan_file $::env(RESULTS_DIR)/scan_plan.txt

# Lanes
# At the top each lane is a block with its own chains, entered and left through its pins.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend lanes $inst
  }
}
set level [expr {[llength $lanes] ? "top" : "lane"}]
set chain_count [scan_setting SCAN_CHAINS 5]

# Request for the order
set request [open $request_file w]
puts $request "level $level"
puts $request "chains $chain_count"
puts $request "main_domain [scan_setting SCAN_CLOCK clk]"
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $request [format "%s %s %.2f %.2f" [string range [$bterm getName] 0 [string first \[ [$bterm getName]]-1] \
      [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction index]} {
      set box [$iterm getBBox]
      puts $request [format "lane_%s %s %d %.2f %.2f" [expr {$direction eq "in" ? "entry" : "exit"}] \
        [$lane getName] $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $request [format "blockage %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {$level eq "top"} {
  if {![file readable [scan_setting SCAN_LANE_CHAINS ""]]} {
    utl::error FLW 955 "no lane chain definitions in SCAN_LANE_CHAINS ([scan_setting SCAN_LANE_CHAINS {}])"
  }
  set lane_chains [scan_read_chains $::env(SCAN_LANE_CHAINS)]
  dict for {index chain} $lane_chains {
    puts $request "lane_chain $index [dict get $chain length]"
    lassign [lindex [dict get $chain cells] 0] - - - x y
    lassign [lindex [dict get $chain cells] end] - - - last_x last_y
    foreach lane $lanes {
      puts $request [format "lane_first %s %d %.2f %.2f" [$lane getName] $index {*}[scan_lane_point $lane $x $y]]
      puts $request [format "lane_last %s %d %.2f %.2f" [$lane getName] $index \
        {*}[scan_lane_point $lane $last_x $last_y]]
    }
  }
}

# Scan flops, each with its functional clock, its placement group and, for a synchronizer's
# first stage, the stage that must follow it
set flops 0
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set follower -
  if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
    set loads {}
    foreach iterm [[scan_net_of $inst Q] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [scan_is_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads [$load getName]
      }
    }
    if {[llength $loads] == 1} {
      set follower [lindex $loads 0]
    }
  }
  set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
  set domain [scan_clock_root [scan_net_of $inst CLK] func]
  if {$domain eq ""} {
    utl::error FLW 954 "cannot trace the clock of [$inst getName] to a port"
  }
  lassign [scan_place $inst] x y
  puts $request [format "flop %s %.2f %.2f %s %s %s" [$inst getName] $x $y $domain $group $follower]
  incr flops
}
close $request
utl::info FLW 950 "ordering $flops scan flops of the $level into $chain_count chains"

# Order
puts [exec python3 $scan_dir/order_chains.py $request_file $plan_file 2>@1]

# Stitch
# Nets and cells that the stitch adds are named after their chain (scan_lockup_3_2 is the
# second lockup latch of chain 3).
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc place_new {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Ties that the RTL's constants left on the scan pins go once the chain takes the pin over.
proc drop_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *tie* [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        utl::error FLW 953 "tie [$inst getName] on [$net getName] also drives other pins"
      }
      odb::dbInst_destroy $inst
    }
  }
}

set lockup_master [$db findMaster $::scan_lockup_master]
set tie_master [$db findMaster $::scan_tie_master]
set buffer_master [$db findMaster sg13g2_buf_1]
set lockups 0
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    chain {
      lassign $fields - chain scan_in scan_out
      set net [[$block findBTerm $scan_in] getNet]
      set count 0
      set position 0
      set last_kind ""
      set last_inst ""
    }
    flop {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
        utl::error FLW 951 "chain $chain: flop [lindex $fields 1] is missing or already stitched"
      }
      [$inst findITerm SCD] connect $net
      set net [scan_net_of $inst Q]
      if {$net eq "NULL"} {
        set net [new_net scan_${chain}_q_$position]
        [$inst findITerm Q] connect $net
      }
      incr position
      set last_kind flop
      set last_inst $inst
    }
    lockup {
      lassign $fields - x y launch
      set name scan_lockup_${chain}_[incr count]
      set latch [odb::dbInst_create $block $lockup_master $name]
      place_new $latch $x $y
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [scan_net_of [$block findInst $launch] CLK]
      set tie [odb::dbInst_create $block $tie_master scan_tie_${chain}_$count]
      place_new $tie $x $y
      set tie_net [new_net scan_tie_${chain}_${count}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [new_net ${name}_q]
      [$latch findITerm Q] connect $net
      set last_kind lockup
      set last_inst $latch
      incr lockups
    }
    lane {
      lassign $fields - lane_name index
      set lane [$block findInst $lane_name]
      set pin [$lane findITerm "scan_in\[$index\]"]
      set old [$pin getNet]
      if {$old ne "NULL"} {
        drop_tie $old
        $pin disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      $pin connect $net
      set net [scan_net_of $lane "scan_out\[$index\]"]
      if {$net eq "NULL"} {
        set net [new_net scan_${chain}_${lane_name}_out]
        [$lane findITerm "scan_out\[$index\]"] connect $net
      }
      set last_kind lane
    }
    end {
      # The port net keeps its name. A lockup latch drives it itself, and a flop through a
      # buffer, since its Q already drives a functional net.
      set port_net [[$block findBTerm $scan_out] getNet]
      drop_tie $port_net
      if {$last_kind eq "lockup"} {
        [$last_inst findITerm Q] disconnect
        odb::dbNet_destroy $net
        [$last_inst findITerm Q] connect $port_net
      } else {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        if {$last_kind eq "flop"} {
          lassign [scan_place $last_inst] x y
        } else {
          set box [[$block findBTerm $scan_out] getBBox]
          set x [expr {[$box xMin] / double($dbu)}]
          set y [expr {[$box yMin] / double($dbu)}]
        }
        place_new $buffer $x $y
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
      }
    }
  }
}
close $channel
global_connect
utl::info FLW 952 "stitched $chain_count chains with $lockups lockup latches"

# Chain definitions as stitched
if {$level eq "lane"} {
  set lane_chains {}
}
scan_write_chains $::env(RESULTS_DIR)/scan_chains.txt [scan_trace $lane_chains] "the global placement"
