# Ring floorplan of the B2 lane

source [file join [file dirname [info script]] banks.tcl]

set across_x [snap_x [expr {$core_llx + ($core_width - $bank_length) / 2.0}]]
set centre_y [snap_y [expr {$core_lly + ($core_height - $bank_length) / 2.0}]]

# East bank height
# The lane's main pin group climbs the east edge from 12 um at 1.68 um a pin (pins.tcl).
# The east bank starts a halo and 20 um above its end, so that those pins reach rows
# without crossing the bank. It must still end a halo below the north bank, to leave the
# north-east corner to the scan outputs.
set main_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![string match scan_out* [$bterm getName]]} {
    incr main_pins
  }
}
set die_lly [expr {[[$block getDieArea] yMin] / double($dbu)}]
set pins_top [expr {$die_lly + 12.0 + 1.68 * $main_pins + 2.0}]
set east_y [snap_y [expr {max($centre_y, $pins_top + $halo_y + 20.0)}]]
if {$east_y + $bank_length > $core_ury - $bank_depth - 2 * $halo_y} {
  utl::error FLW 963 "the east bank at $east_y reaches the north bank's halo"
}

# Banks
# Each pin row faces the engine in the middle: bank 0 on the north (R0) and west (R90) edges,
# bank 1 on the south (MX) and east (R270) edges. The north and south banks are centred
# between the turned ones, which leaves a pocket of rows in every corner.
place_bank [bank bank0_0] $across_x [expr {$core_ury - $bank_depth}] R0
place_bank [bank bank0_1] $core_llx $centre_y R90
place_bank [bank bank1_0] $across_x $core_lly MX
place_bank [bank bank1_1] [expr {$core_urx - $bank_depth}] $east_y R270

# Pin-side strips
foreach name $banks {
  add_pin_strip $name $halo_y 16.0
}
report_banks
