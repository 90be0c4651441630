# Constraints of a routed level in one mode (SIGNOFF_MODE) as a plain SDC (VIEW_SDC), resolved
# against the layout's clock latencies at the slow and fast corners. With VIEW_SDC_READ=1 the
# session reads that file back instead. Both print the worst slacks, which must agree.
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set reread [expr {[info exists ::env(VIEW_SDC_READ)] && $::env(VIEW_SDC_READ) eq "1"}]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_PARASITICS)_$corner.spef
}

set ::clock_tree_built 1
if {$reread} {
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $::env(LEVEL_SDC)
}
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  foreach delay {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    puts "handoff sdc $design $mode $corner $delay slack $slack"
  }
}
if {!$reread} {
  write_sdc -digits 4 $::env(VIEW_SDC).body

  # Header
  # A budget that counts from a register's clock pin assumes the latency that the layout gives
  # that pin, so the header names the mean arrival at each corner.
  set file [open $::env(VIEW_SDC) w]
  puts $file "# $design constraints, mode $mode, written from the routed layout"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set slow [mean_clock_arrival $clock slow]
    set fast [mean_clock_arrival $clock fast]
    puts $file [format "# %s: port budgets count from the clock at the register (-reference_pin) nearest\
      the mean arrival of %.3f ns (slow) and %.3f ns (fast)" $clock $slow $fast]
  }

  # The input driver names no library, so that a session with one corner loaded finds it too
  set body [open $::env(VIEW_SDC).body]
  foreach line [split [read -nonewline $body] \n] {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $file $line
  }
  close $body
  close $file
  file delete $::env(VIEW_SDC).body
}
