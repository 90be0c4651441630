# Hold list of ECO 3's timing stage, from flat timing of the mended, routed top at the fast corner
#
# The top's netlist and extraction (handoff_layout.tcl) are read with the lane's netlist and
# extraction under each of the four lane instances, and the constraints of one mode
# (SIGNOFF_MODE). Every endpoint of the top itself (not inside a lane, not a port) whose flat hold
# is under HOLD_ECO_MARGIN is written to HOLD_ECO_FILE as "instance pin slack". One corner and one
# mode to a session, as the flat timing check runs them.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 981 "$name is not set"
  }
  return $::env($name)
}

set design [need DESIGN]
set mode [need SIGNOFF_MODE]
set margin [need HOLD_ECO_MARGIN]
set kit [need PDK_ROOT]/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The kit's SRAM views stop at -55 C on the fast side, against -40 C for the cells.
foreach macro [need SRAM_MACROS] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_verilog [need LANE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design $design

set lanes [lsort [lmap cell [get_cells -quiet u_lane*] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  utl::error FLW 982 "[llength $lanes] lane instances in $::env(TOP_NETLIST), expected 4"
}
read_spef [need TOP_PARASITICS]
foreach lane $lanes {
  read_spef -path $lane [need LANE_PARASITICS]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc [need LEVEL_SDC]
set_propagated_clock [all_clocks]

# Endpoints under the margin, worst path of each
set listed 0
set channel [open [need HOLD_ECO_FILE] w]
puts $channel "# Endpoints of $design under $margin ns of flat hold at the fast corner ($mode), written by flow/eco3/flat_hold.tcl"
set worst {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[string match u_lane* $name] || [get_property $pin is_port]} {
    continue
  }
  if {$worst eq {} || $slack < $worst} {
    set worst $slack
  }
  set cut [string last / $name]
  puts $channel [format "%s %s %+.4f" [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end] $slack]
  incr listed
}
close $channel
if {$listed == 0} {
  utl::info FLW 984 [format "%s %s: no endpoint of the top under %.3f ns of flat hold" $design $mode $margin]
} else {
  utl::info FLW 984 [format "%s %s: %d endpoints of the top under %.3f ns of flat hold, worst %+.3f ns" \
    $design $mode $listed $margin $worst]
}
