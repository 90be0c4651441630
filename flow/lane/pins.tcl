# Lane pins
# The main group sits on the east edge just above the south-east corner, ordered by interface
# from the south: clock and reset first, so that they lie nearest the die centre at the top.
# The scan outputs sit on the east edge 170 um below the north-east corner, level with the
# band of registers that the top keeps in the upper 200 um of each lane's height beside the
# spine. The corner itself, beside bank 0, holds no flops, and a pin there left the links from
# the lane's last flops to the band's first over 200 um.

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      } else {
        lappend bits [list -1 $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set main [ports_of {
  clk rst_n
  mag_ready mag_valid mag_cell* mag_lo* mag_hi*
  bcast_ready bcast_valid bcast_first bcast_pass* bcast_i* bcast_q*
  hyp_we hyp_addr* hyp_data*
  tbl_we tbl_addr* tbl_data*
  mbist_start mbist_done mbist_fail*
  scan_in* scan_en test_mode
}]
set scan_out [ports_of {scan_out*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Pins stand four Metal3 tracks apart (PLACE_PINS_ARGS), and each region holds just its group.
set pitch 1.68
set main_begin 12.0
set main_end [expr {$main_begin + $pitch * [llength $main] + 2.0}]
set_io_pin_constraint -pin_names $main -region right:$main_begin-$main_end
set_io_pin_constraint -pin_names $main -group -order

set scan_end [expr {$die_top - 170.0}]
set scan_begin [expr {$scan_end - $pitch * [llength $scan_out] - 2.0}]
set_io_pin_constraint -pin_names $scan_out -region right:$scan_begin-$scan_end
set_io_pin_constraint -pin_names $scan_out -group -order
