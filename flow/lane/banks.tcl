# Bank placement
# Bank 0 lies along the north edge in R0 and bank 1 along the south edge in MX, so both pin
# rows face the engine between them. Both sit against the west edge, which leaves a full-height
# column of cells on the east side next to the lane's pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 900 "expected two bank macros, found [llength $banks]: $banks"
}
set bank0 [lsearch -inline -glob $banks *bank0*]
set bank1 [lsearch -inline -glob $banks *bank1*]
if {$bank0 eq "" || $bank1 eq ""} {
  utl::error FLW 901 "cannot tell bank 0 from bank 1 among $banks"
}

set master [[$block findInst $bank0] getMaster]
set bank_height [expr {[$master getHeight] / double($dbu)}]

place_macro -macro_name $bank0 -location [list $core_llx [expr {$core_ury - $bank_height}]] \
  -orientation R0 -exact
place_macro -macro_name $bank1 -location [list $core_llx $core_lly] -orientation MX -exact

foreach name [list $bank0 $bank1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pin-side strips
# The halo keeps rows away from each bank's pin row, and a soft strip beyond it keeps the
# engine's cells back as well, so that the 350 bank wires can fan out.
source $::env(FLOW_DIR)/pin_strips.tcl
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [list $bank0 $bank1] {
  add_pin_strip [$block findInst $name] $halo_y 16.0
}
