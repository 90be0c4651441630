# Top B2 pins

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
set lane_width ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmi_lane_b2"} {
    set lane_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set lane_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {$lane_width eq ""} {
  utl::error FLW 985 "no rmi_lane_b2 instance to place the pins by"
}
set channel $::env(TOP_CHANNEL)
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set middle [expr {$core_bottom + $lane_height + $channel / 2.0}]

# West and east pins
# The west interfaces gather about the mouth of the west middle channel with clk right at it,
# reset and scan below, samples, TAP and register port above. The results leave at the east
# middle channel. Two Metal3 tracks apart, the 32 result pins fit in the 40 um mouth.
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
# Bit i of bus_in and bus_out share one x on Metal2 over the spine, so that each bit's two
# stages and its repeaters line up. The bits keep 40 um inside the input buffers' edges: the
# straight paths then cross the macros on TopMetal1 and leave the 40 um strips to the bands.
set bus_inset [expr {40.0 + 40.0}]
set spine_left [expr {$channel + $lane_width + $bus_inset}]
set spine_right [expr {$core_right - $lane_width - $bus_inset}]
set bus_in [ports_of {bus_in*}]
set bus_out [ports_of {bus_out*}]
set bus_pitch [expr {floor(($spine_right - $spine_left) / [llength $bus_in] / 0.48) * 0.48}]
set bus_x [expr {round(($spine_left + $spine_right - $bus_pitch * ([llength $bus_in] - 1)) / 2.0 / 0.48) * 0.48}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach in $bus_in out $bus_out {
  place_pin -pin_name $in -layer Metal2 -location [list $bus_x 0.36] -force_to_die_boundary
  place_pin -pin_name $out -layer Metal2 -location [list $bus_x [expr {$die_top - 0.36}]] -force_to_die_boundary
  set bus_x [expr {$bus_x + $bus_pitch}]
}
