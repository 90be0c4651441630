# Antenna diodes at the lanes' edges
# The router passes top wires that end on lane pins, while sign-off, reading the same abstract,
# failed such wires on Metal4 in release 1.1. So every lane input gets an sg13g2_antennanp just
# outside the lane beside its pin, and every top gate that a lane output drives gets one beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 986 "sg13g2_antennanp is not in the libraries"
}
# Half a micron past the lanes' 10 um halo, which this stage no longer has among its settings
set step [expr {round(10.5 * $dbu)}]

proc add_lane_diode {block master net x y} {
  set name lane_diode_[incr ::lane_diode_count]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set ::lane_diode_count 0
set inputs 0
set loads 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rmi_lane_b2"} {
    continue
  }
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Lane input, stepped out at the nearest edge
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
      set best ""
      foreach {distance point} $edges {
        if {$best eq "" || $distance < $best} {
          set best $distance
          lassign $point diode_x diode_y
        }
      }
      add_lane_diode $block $diode_master $net $diode_x $diode_y
      incr inputs
      continue
    }

    # Top gates behind a lane output
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$inst getLocation] x y
        add_lane_diode $block $diode_master $net $x $y
        incr loads
      }
    }
  }
}
if {!$inputs} {
  utl::error FLW 987 "no lane input found for antenna diodes"
}

global_connect
detailed_placement
check_placement
utl::info FLW 988 "antenna diodes added at $inputs lane inputs and $loads gates driven by lanes"
