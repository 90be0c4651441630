# Soft blockage along the pin row of a placed SRAM, beyond its halo
# The kit's SRAMs have all their pins on the bottom edge of the master, which faces south in
# R0 and MY and north in MX and R180. Global placement stays out of the strip, so the pins'
# wires can fan out, while repair buffers may still be legalized in it.
proc add_pin_strip {inst halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set llx [$box xMin]
  set urx [$box xMax]
  set halo [expr {round($halo * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  if {[$inst getOrient] in {R0 MY}} {
    set ury [expr {[$box yMin] - $halo}]
    set lly [expr {$ury - $depth}]
  } else {
    set lly [expr {[$box yMax] + $halo}]
    set ury [expr {$lly + $depth}]
  }
  set blockage [odb::dbBlockage_create $block [expr {$llx - $halo}] $lly [expr {$urx + $halo}] $ury]
  $blockage setSoft
}
