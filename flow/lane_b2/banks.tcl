# Bank macros of the B2 lane, for both floorplan candidates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Sites are 0.48 um wide and rows 3.78 um high, counted from the core's corner.
proc snap_x {x} {
  expr {$::core_llx + round(($x - $::core_llx) / 0.48) * 0.48}
}
proc snap_y {y} {
  expr {$::core_lly + round(($y - $::core_lly) / 3.78) * 3.78}
}

# Bank macros
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 960 "expected four bank macros, found [llength $banks]: $banks"
}
proc bank {key} {
  set found [lsearch -all -inline -glob $::banks *$key.*]
  if {[llength $found] != 1} {
    utl::error FLW 961 "cannot find $key among $::banks"
  }
  return [lindex $found 0]
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_length [expr {[$master getWidth] / double($dbu)}]
set bank_depth [expr {[$master getHeight] / double($dbu)}]

proc place_bank {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Side of a placed bank that its signal pins face: north, south, east or west
proc pin_side {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set pins_llx [$box xMax]
  set pins_lly [$box yMax]
  set pins_urx [$box xMin]
  set pins_ury [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pins_llx [expr {min($pins_llx, [$pin xMin])}]
    set pins_lly [expr {min($pins_lly, [$pin yMin])}]
    set pins_urx [expr {max($pins_urx, [$pin xMax])}]
    set pins_ury [expr {max($pins_ury, [$pin yMax])}]
  }
  set gaps [dict create \
    south [expr {$pins_lly - [$box yMin]}] north [expr {[$box yMax] - $pins_ury}] \
    west [expr {$pins_llx - [$box xMin]}] east [expr {[$box xMax] - $pins_urx}]]
  set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  return $side
}

# Soft strip on a bank's pin side, beyond its halo
# Global placement stays out of it, so the pin wires can fan out, while repair buffers
# may still be legalized in it.
proc add_pin_strip {name halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($halo * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  set llx [expr {[$box xMin] - $halo}]
  set lly [expr {[$box yMin] - $halo}]
  set urx [expr {[$box xMax] + $halo}]
  set ury [expr {[$box yMax] + $halo}]
  switch -- [pin_side $name] {
    south { set ury $lly; set lly [expr {$ury - $depth}] }
    north { set lly $ury; set ury [expr {$lly + $depth}] }
    west  { set urx $llx; set llx [expr {$urx - $depth}] }
    east  { set llx $urx; set urx [expr {$llx + $depth}] }
  }
  set core [$block getCoreArea]
  set strip [odb::dbBlockage_create $block [expr {max($llx, [$core xMin])}] [expr {max($lly, [$core yMin])}] \
    [expr {min($urx, [$core xMax])}] [expr {min($ury, [$core yMax])}]]
  $strip setSoft
}

proc report_banks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $::banks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    utl::info FLW 962 [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f), pins face %s" $name [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [pin_side $name]]
  }
}
