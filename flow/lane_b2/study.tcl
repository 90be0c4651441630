# Floorplan figures of a placed B2 lane, on lines that start with "study:"

set stage 3_place
if {[info exists ::env(PLACE_STAGE)]} {
  set stage $::env(PLACE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "study: core %.2f x %.2f um, cells %.0f um2, banks %.0f um2, utilization %.1f%%, cells over the area beside the banks %.1f%%" \
  [um [$core dx]] [um [$core dy]] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Wire length at the banks
# Half-perimeter of each net on a bank's signal pins, from pin centres, and of the nets on the
# far side of the access register that such a net reaches (a read register's Q, a write
# register's D), which carry the access on to the engine. Nets that reach more than one bank
# (MBIST's common inputs, the clock) are counted apart, once each.
proc pin_point {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  } else {
    lassign [$object getFirstPinLocation] found x y
  }
  list $x $y
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_point $object] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Nets on the far side of the flops that a bank pin's net joins
proc far_nets {net bank} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $bank || ![is_flop $inst]} {
      continue
    }
    set far [expr {[[$iterm getMTerm] getName] eq "Q" ? "D" : "Q"}]
    set other [$inst findITerm $far]
    if {$other ne "NULL" && [$other getNet] ne "NULL"} {
      lappend found [$other getNet]
    }
  }
  return $found
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set common {}
set total 0.0
set total_far 0.0
set total_nets 0
foreach bank $banks {
  set nets {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set others 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $bank} {
        incr others
      }
    }
    if {$others || [$net getSigType] eq "CLOCK"} {
      dict set common [$net getName] $net
    } else {
      dict set nets [$net getName] $net
    }
  }
  set sum 0.0
  set far_sum 0.0
  set longest 0.0
  dict for {name net} $nets {
    set length [net_length $net]
    set sum [expr {$sum + $length}]
    set longest [expr {max($longest, $length)}]
    foreach far [far_nets $net $bank] {
      set far_sum [expr {$far_sum + [net_length $far]}]
    }
  }
  set count [dict size $nets]
  set total [expr {$total + $sum}]
  set total_far [expr {$total_far + $far_sum}]
  incr total_nets $count
  puts [format "study: bank %s %s: %d nets, %.1f mm at the pins (mean %.1f um, longest %.1f um), %.1f mm beyond the access registers, %.1f mm in all" \
    [$bank getName] [$bank getOrient] $count [expr {$sum / 1000.0}] [expr {$count ? $sum / $count : 0.0}] $longest \
    [expr {$far_sum / 1000.0}] [expr {($sum + $far_sum) / 1000.0}]]
}
puts [format "study: banks: %d nets, %.1f mm at the pins, %.1f mm beyond the access registers, %.1f mm in all" $total_nets \
  [expr {$total / 1000.0}] [expr {$total_far / 1000.0}] [expr {($total + $total_far) / 1000.0}]]
set sum 0.0
dict for {name net} $common {
  set sum [expr {$sum + [net_length $net]}]
}
puts [format "study: nets common to several banks: %d nets, %.1f mm" [dict size $common] [expr {$sum / 1000.0}]]

# Slow-corner setup with the level's own constraints
# The flow's 2_floorplan.sdc was written before the scan chains existed, so it lacks the false
# path from the lockup latches to scan_out. The level's SDC, read afresh, has it.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  if {$worst eq "" || [$path slack] < [$worst slack]} {
    set worst $path
  }
}
puts [format "study: setup at the slow corner: worst %.3f ns, total %.3f ns, from %s to %s" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [get_full_name [[$worst startpoint] pin]] [get_full_name [[$worst endpoint] pin]]]

# Bank access at the slow corner: the read from the macro into its capture register, and the
# write from the engine's registers into the macro's pins
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  format %.3f [sta::time_sta_ui $worst]
}
foreach bank $banks {
  set prefix [lindex [split [$bank getName] .] 0]
  set read [find_timing_paths -path_delay max -to [get_pins -quiet $prefix.dout_q*/D] -group_path_count 1]
  set write [find_timing_paths -path_delay max -to [get_pins -quiet [$bank getName]/A_*] -group_path_count 1]
  puts "study: bank $prefix: read into the capture registers [worst_slack $read] ns, write into the macro [worst_slack $write] ns"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $::env(REPORTS_DIR)/${stage}_study_setup.rpt

# Global route
# The same layer settings as the flow's own global route. A route that overflows is kept,
# so that the overflow can be measured. The report lists every gcell edge whose use passes
# the capacity left after those settings.
source $::env(FASTROUTE_TCL)
set congestion $::env(REPORTS_DIR)/${stage}_study_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -congestion_iterations 30 -verbose

# Congestion by area
# The crowded places of each floorplan: the gaps between the ends of two banks' pin rows at
# the core's corners (ring), or the mouths of the access strips (strip). Each area reaches
# 150 um beyond a bank's end and 60 um to either side of the bank, which takes in a strip
# between two banks.
set areas {}
set reach [expr {round(150.0 * $dbu)}]
set side [expr {round(60.0 * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  set name [lindex [split [$bank getName] .] 0]
  if {[$box dx] > [$box dy]} {
    set lly [expr {[$box yMin] - $side}]
    set ury [expr {[$box yMax] + $side}]
    dict set areas "$name west end" [list [expr {[$box xMin] - $reach}] $lly [$box xMin] $ury]
    dict set areas "$name east end" [list [$box xMax] $lly [expr {[$box xMax] + $reach}] $ury]
  } else {
    set llx [expr {[$box xMin] - $side}]
    set urx [expr {[$box xMax] + $side}]
    dict set areas "$name south end" [list $llx [expr {[$box yMin] - $reach}] $urx [$box yMin]]
    dict set areas "$name north end" [list $llx [$box yMax] $urx [expr {[$box yMax] + $reach}]]
  }
}
set over_tracks 0
set places 0
set by_area {}
set lines {}
if {[file exists $congestion]} {
  set channel [open $congestion]
  set lines [split [read $channel] \n]
  close $channel
}
foreach line $lines {
  if {[regexp {congestion:\s*(\d+)} $line -> tracks]} {
    set pending $tracks
    continue
  }
  if {![info exists pending] || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  incr over_tracks $pending
  incr places
  dict for {name area} $areas {
    lassign $area llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      dict incr by_area $name $pending
    }
  }
  unset pending
}
puts "study: global route: $places places in the congestion report, $over_tracks tracks over the adjusted capacity in all"
dict for {name area} $areas {
  set value [expr {[dict exists $by_area $name] ? [dict get $by_area $name] : 0}]
  puts "study: tracks over the adjusted capacity at $name: $value"
}
