# Reset and control nets against crosstalk, before global routing
#
# A glitch that a switching neighbour couples onto an asynchronous reset can clear a register at
# any time, and one on an enable or select can upset a capture. Every net that reaches such a
# pin gets repeaters, so that no load sits further than CONTROL_REPEAT_UM from its driver, and
# the longer ones get wide spacing on every layer (control_space.tcl). Other nets keep the stock
# repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeat_um $::env(CONTROL_REPEAT_UM)
set space_um $::env(CONTROL_SPACE_UM)
set repeater_master $::env(CONTROL_REPEATER)

source $::env(FLOW_DIR)/control_find.tcl
set control [::control_nets $block]
utl::info FLW 980 "[dict size $control] reset and control nets"

# Drivers
# A weak buffer or inverter lets a neighbour pull its net far before it pulls back, so every
# control net over CONTROL_SPACE_UM gets a driver of four times the least strength at least.
# Where CONTROL_STRONG_UM is set, a net longer than that gets the strongest buffer or inverter,
# or a repeater right at its driver if that is a register or gate.
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
set strongest {sg13g2_buf_1 sg13g2_buf_16 sg13g2_buf_2 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_16 sg13g2_inv_2 sg13g2_inv_16 sg13g2_inv_4 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_16}
set strong_um [expr {[info exists ::env(CONTROL_STRONG_UM)] ? $::env(CONTROL_STRONG_UM) : 0}]
set resized 0
set lifted {}
dict for {name net} $control {
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  set driver [::net_driver $net]
  if {$driver eq "NULL" || $span <= $space_um * $dbu} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set long [expr {$strong_um > 0 && $span > $strong_um * $dbu}]
  if {[$inst isFixed]} {
    continue
  }
  if {$long && [dict exists $strongest $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $strongest $master]]
    incr resized
  } elseif {[dict exists $stronger $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr resized
  } elseif {$long && ![::control_repeater $inst]} {
    lappend lifted $name
  }
}
set ::control_count 0
foreach name $lifted {
  set net [dict get $control $name]
  lassign [::center [[::net_driver $net] getBBox]] x y
  incr ::control_count
  set buffer [insert_buffer -buffer_cell $repeater_master -net $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name control_driver_$::control_count -net_name control_net_$::control_count]
  set inst [$block findInst [get_full_name $buffer]]
  set_dont_touch [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      dict set control [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
utl::info FLW 984 "$resized drivers of reset and control nets made stronger, [llength $lifted] given a repeater at the driver"

# Repeaters
# Loads beyond reach are grouped by the side of the driver they lie on, and each group gets a
# buffer one reach towards its centre, which is then the driver of a shorter net. A group on
# a long run so gets a repeater at every reach.

proc ::driver_point {net} {
  set driver [::net_driver $net]
  if {$driver ne "NULL"} {
    return [::center [$driver getBBox]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [::center [$bterm getBBox]]
    }
  }
  return {}
}

proc ::repeat_net {net reach master count_name} {
  upvar #0 $count_name count
  set origin [::driver_point $net]
  if {$origin eq {}} {
    return {}
  }
  lassign $origin x0 y0
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [::center [$iterm getBBox]] x y
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    if {abs($dx) + abs($dy) <= $reach} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend groups $side $iterm
  }
  set made {}
  dict for {side iterms} $groups {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [::center [$iterm getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set share [expr {$distance > $reach ? double($reach) / $distance : 0.5}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {($x0 + $share * ($cx - $x0)) / double($dbu)}] \
      [expr {($y0 + $share * ($cy - $y0)) / double($dbu)}]]
    set pins [lmap iterm $iterms {get_pins [$iterm getName /]}]
    incr count
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name control_repeater_$count -net_name control_net_$count]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    ::settle_repeater $inst
    lappend made $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend made {*}[::repeat_net [$iterm getNet] $reach $master $count_name]
      }
    }
  }
  return $made
}

# Each repeater is put on the free row site nearest to where it was asked for, since one
# asked for over a lane would otherwise be carried out to the end of the channel and leave
# the run as long as before. One in a channel closed to placement is held there, and the
# channel is opened at its column.
set ::closed_areas {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend ::closed_areas [$blockage getBBox]
  }
}
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend ::fixed_boxes [$inst getBBox]
  }
}
set ::settled {}

proc ::overlaps {box xl yl xh yh} {
  return [expr {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl}]
}

proc ::site_free {sx sy width height} {
  foreach box $::fixed_boxes {
    if {[::overlaps $box $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} {
      return 0
    }
  }
  foreach inst $::settled {
    if {[::overlaps [$inst getBBox] $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} {
      return 0
    }
  }
  return 1
}

proc ::settle_repeater {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set sy [$box yMin]
    if {abs($sy - $y) > 100 * $dbu} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set first [expr {($x - $origin) / $site}]
    set first [expr {max(0, min($first, ([$box xMax] - $width - $origin) / $site))}]
    for {set step 0} {$step < 400} {incr step} {
      set sx [expr {$origin + ($first + ($step % 2 ? 1 : -1) * (($step + 1) / 2)) * $site}]
      if {$sx < [$box xMin] || $sx + $width > [$box xMax]} {
        continue
      }
      if {[::site_free $sx $sy $width $height]} {
        set cost [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $sx $sy [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 983 "no free row site near [$inst getName]"
  }
  lassign $best cost sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  foreach area $::closed_areas {
    if {[::overlaps $area $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} {
      $inst setPlacementStatus FIRM
      lappend ::settled $inst
      return
    }
  }
}

set reach [expr {round($repeat_um * $dbu)}]
set repeaters {}
foreach name [dict keys $control] {
  lappend repeaters {*}[::repeat_net [dict get $control $name] $reach $repeater_master ::control_count]
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set control [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
if {[llength $repeaters] > 0} {
  set_dont_touch [lmap inst $repeaters {$inst getName}]
}

# Each closed channel that took repeaters is opened at their columns alone
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  set columns {}
  foreach inst $::settled {
    set box [$inst getBBox]
    if {[::overlaps $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $columns] == 0} {
    continue
  }
  set xl [$area xMin]
  set yl [$area yMin]
  set xh [$area xMax]
  set yh [$area yMax]
  odb::dbBlockage_destroy $blockage
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {$left > $xl} {
      odb::dbBlockage_create $block $xl $yl $left $yh
    }
    set xl [expr {max($xl, $right)}]
  }
  if {$xl < $xh} {
    odb::dbBlockage_create $block $xl $yl $xh $yh
  }
}
utl::info FLW 981 "[llength $repeaters] repeaters on reset and control nets"

source $::env(FLOW_DIR)/control_space.tcl
