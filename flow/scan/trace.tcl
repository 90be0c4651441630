# Scan chains traced from the netlist, and the chain definition file

source [file join [file dirname [info script]] cells.tcl]

# Next scan element after a net: a scan flop's SCD, a lockup latch's D, a lane's scan input or a
# scan output port, through any buffers that repair put on the way.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[scan_is_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[scan_is_lockup $inst] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list lane $iterm]
      } elseif {[regexp {buf|inv|dlygate} [$master getName]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc scan_output_net {inst pin} {
  set net [scan_net_of $inst $pin]
  if {$net eq "NULL"} {
    utl::error FLW 940 "[$inst getName]/$pin drives nothing, so its scan chain breaks"
  }
  return $net
}

# Chains of a chain definition file, as a dict from each index to its length and cells
proc scan_read_chains {path} {
  set chains {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      chain {
        set index [lindex $fields 1]
        dict set chains $index length [lindex $fields 4]
        dict set chains $index cells {}
      }
      flop - lockup {
        dict with chains $index {
          lappend cells [lrange $fields 0 4]
        }
      }
    }
  }
  close $channel
  return $chains
}

# Lane coordinates into the top's, for the lane's placement and orientation
proc scan_lane_point {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MY { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    MX { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  utl::error FLW 941 "lane [$inst getName] has orientation [$inst getOrient]"
}

# Every chain from its scan_in port, as {scan_in scan_out flops cells}; a cell is
# {kind name domain x y}. Lane chains come from lane_chains, read with scan_read_chains.
proc scan_trace {{lane_chains {}}} {
  set block [ord::get_db_block]
  set chains {}
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend inputs [list $index $bterm]
    }
  }
  foreach input [lsort -integer -index 0 $inputs] {
    set bterm [lindex $input 1]
    set net [$bterm getNet]
    set cells {}
    set flops 0
    set scan_out ""
    while {$scan_out eq ""} {
      if {$net eq "NULL"} {
        utl::error FLW 942 "scan chain from [$bterm getName] breaks after [llength $cells] cells"
      }
      set next [scan_next $net]
      if {[llength $next] != 1} {
        set names {}
        foreach item $next {
          lappend names "[lindex $item 0] [[lindex $item 1] getName]"
        }
        utl::error FLW 943 "scan chain from [$bterm getName] goes on to [llength $next] cells after [llength $cells]: [join $names {, }]"
      }
      lassign [lindex $next 0] kind object
      switch -- $kind {
        port {
          set scan_out [$object getName]
        }
        flop - lockup {
          set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
          set domain [scan_clock_root [scan_net_of $object $clock_pin] func]
          lassign [scan_place $object] x y
          lappend cells [list $kind [$object getName] $domain [format %.2f $x] [format %.2f $y]]
          if {$kind eq "flop"} {
            incr flops
          }
          set net [scan_output_net $object Q]
        }
        lane {
          set lane [$object getInst]
          regexp {\[(\d+)\]} [[$object getMTerm] getName] -> lane_index
          if {![dict exists $lane_chains $lane_index]} {
            utl::error FLW 944 "no chain definition for chain $lane_index of [$lane getName]"
          }
          foreach cell [dict get $lane_chains $lane_index cells] {
            lassign $cell lane_kind lane_name lane_domain lane_x lane_y
            lassign [scan_lane_point $lane $lane_x $lane_y] x y
            lappend cells [list $lane_kind [$lane getName]/$lane_name $lane_domain \
              [format %.2f $x] [format %.2f $y]]
          }
          incr flops [dict get $lane_chains $lane_index length]
          set net [scan_output_net $lane "scan_out\[$lane_index\]"]
        }
      }
    }
    lappend chains [list [$bterm getName] $scan_out $flops $cells]
  }
  return $chains
}

proc scan_write_chains {path chains source} {
  set channel [open $path w]
  puts $channel "# Scan chains of [[ord::get_db_block] getName], traced from $source"
  puts $channel "# chain INDEX SCAN_IN SCAN_OUT FLOPS, then each cell from scan_in: KIND NAME CLOCK X Y (um)"
  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out flops cells
    puts $channel "chain $index $scan_in $scan_out $flops"
    foreach cell $cells {
      puts $channel [join $cell " "]
    }
    puts $channel "end"
    incr index
  }
  close $channel
}
