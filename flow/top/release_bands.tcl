# Band regions released after global placement
# A region keeps every cell that is not in its group out of the band, so the bus's port
# buffers, ties and later repair buffers were crowded into the corners of the 40 um strips
# beside u_buf0 and u_buf1, where global routing overflowed. The band cells have their places
# by now, so the regions go, and each bus port buffer is moved beside its pin for the
# legalizer to settle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach group [$block getGroups] {
  if {[string match *_band_cells [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match *_band [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {bus_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - round(3.78 * $dbu))}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setLocation $pin_x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 914 "band regions released, $moved bus port buffers moved beside their pins"

source $::env(FLOW_DIR)/port_buffers.tcl
