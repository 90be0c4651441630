# Nets of the bus's crossing, from each stage 1 flop through its repeaters to a stage 2 flop
proc bus_path_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_bus_stage1.q*} [$inst getName]]} {
      continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    # Walk the repeaters breadth first; a scan link or a port wire on the way is left out.
    set paths [list [list [$q getNet]]]
    while {[llength $paths]} {
      set next {}
      foreach path $paths {
        set net [lindex $path end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match {u_bus_stage2.q*} [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
            foreach member $path {
              lappend names [$member getName]
            }
          } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend next [concat $path [list [[$load getFirstOutput] getNet]]]
          }
        }
      }
      set paths $next
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    utl::error FLW 915 "no path found from the bus's stage 1 flops to stage 2"
  }
  return $names
}
