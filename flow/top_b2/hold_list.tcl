# Inputs of the top B2's hold ECO, from flat timing of the routed top with its four lanes
#
# The flat hold counts the bus's input budget from the mean clock arrival of every register,
# the lanes' included, which is earlier than the top's own, so a few top registers meet hold at
# the top's sign-off and miss it flat. Every register input of the top (not of the lanes) whose
# flat hold at the fast corner in the functional mode is under HOLD_ECO_MARGIN gets a delay cell.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ascella_rmi_b2

set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  utl::error FLW 993 "[llength $lanes] lane instances in $::env(TOP_NETLIST), expected 4"
}
read_spef $::env(TOP_PARASITICS)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_PARASITICS)
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set margin $::env(HOLD_ECO_MARGIN)
set listed 0
set worst {}
set channel [open $::env(HOLD_ECO_FILE) w]
puts $channel "# Register inputs of the top B2 under $margin ns of flat hold at the fast corner (func)"
foreach pin [lsort [lmap pin [all_registers -data_pins] {get_full_name $pin}]] {
  if {[string match u_lane* $pin]} {
    continue
  }
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  if {$worst eq {} || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $margin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    puts $channel "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    incr listed
  }
}
close $channel
utl::info FLW 994 [format "%d register inputs under %.3f ns of flat hold, worst %+.3f ns" $listed $margin $worst]
