# Top pins
# The west interfaces spread along the west edge about the middle channel, with clk at the
# channel itself: the register port, TAP and samples to the north, reset and scan to the south.
# The result stream leaves at the east middle channel. The bus enters south and leaves north
# over the spine, each bus_out bit straight above its bus_in bit.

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmi_lane"} {
    set lane_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set lane_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
set channel $::env(TOP_CHANNEL)
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set middle [expr {$core_bottom + $lane_height + $channel / 2.0}]
# Pins stand two Metal3 tracks apart, so the 32 result pins fit in the 40 um channel mouth.
set pitch 0.84

set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

set south [ports_of {scan_out* scan_in* scan_en test_mode rst_n}]
set south_end [expr {$middle - 4.0}]
set south_begin [expr {$south_end - $pitch * [llength $south] - 2.0}]
set_io_pin_constraint -pin_names $south -region left:$south_begin-$south_end
set_io_pin_constraint -pin_names $south -group -order

set north [ports_of {
  smp_valid smp_ready smp_last smp_i* smp_q*
  trst_n tck tms tdi tdo
  cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack cfg_addr* cfg_wdata* cfg_rdata*
}]
set north_begin [expr {$middle + 4.0}]
set north_end [expr {$north_begin + $pitch * [llength $north] + 2.0}]
set_io_pin_constraint -pin_names $north -region left:$north_begin-$north_end
set_io_pin_constraint -pin_names $north -group -order

set results [ports_of {res_valid res_ready res_hyp* res_cell* res_mag*}]
set half [expr {($pitch * [llength $results] + 2.0) / 2.0}]
set_io_pin_constraint -pin_names $results -region right:[expr {$middle - $half}]-[expr {$middle + $half}]
set_io_pin_constraint -pin_names $results -group -order

# Bus pins
# Bit i of bus_in and bus_out share one x over the spine, spread evenly on Metal2 tracks, so
# that each bit's two stages and its repeaters line up across the spine. The bits keep 40 um
# inside the edges of u_buf0 and u_buf1, so that each straight path crosses the spine macros on
# TopMetal1 and leaves the 40 um strips beside them to the bands' own traffic. With the bits
# right at the macro edges, the lowest bits climbed the west strips and overflowed them.
set bus_inset [expr {40.0 + 40.0}]
set spine_left [expr {$channel + $lane_width + $bus_inset}]
set spine_right [expr {$core_right - $lane_width - $bus_inset}]
set bus_in [ports_of {bus_in*}]
set bus_out [ports_of {bus_out*}]
set bus_pitch [expr {floor(($spine_right - $spine_left) / [llength $bus_in] / 0.48) * 0.48}]
set bus_left [expr {($spine_left + $spine_right - $bus_pitch * ([llength $bus_in] - 1)) / 2.0}]
set bus_left [expr {round($bus_left / 0.48) * 0.48}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach in $bus_in out $bus_out {
  place_pin -pin_name $in -layer Metal2 -location [list $bus_left 0.36] -force_to_die_boundary
  place_pin -pin_name $out -layer Metal2 -location [list $bus_left [expr {$die_top - 0.36}]] -force_to_die_boundary
  set bus_left [expr {$bus_left + $bus_pitch}]
}
