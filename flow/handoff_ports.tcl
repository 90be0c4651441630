# Port timing of a routed level at one corner and in one mode (SIGNOFF_MODE, else the flow's), for
# the check of its timing view. Each report below follows a line '== PORT CLOCK_PORT EDGE CHECK'.
source [file join [file dirname [info script]] handoff_load.tcl]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set report [open $::env(VIEW_REPORT) w]
puts $report "# $design $corner $mode"

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}

proc port_paths {port clock edge check args} {
  upvar report report clock_ports clock_ports
  with_output_to_variable paths [list report_checks {*}$args -format full -digits 5 -fields capacitance]
  puts $report "== [get_full_name $port] [dict get $clock_ports $clock] $edge $check"
  puts $report $paths
}

proc by_name {ports} {
  set named {}
  foreach port $ports {
    dict set named [get_full_name $port] $port
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Setup and hold at the inputs, for each clock edge that captures them
foreach port [by_name [all_inputs]] {
  if {[get_full_name $port] in [dict values $clock_ports]} continue
  foreach clock [lsort [dict keys $clock_ports]] {
    foreach edge {rise fall} {
      port_paths $port $clock $edge setup -from $port -${edge}_to [get_clocks $clock] -path_delay max
      port_paths $port $clock $edge hold -from $port -${edge}_to [get_clocks $clock] -path_delay min
    }
  }
}

# Clock to output
# The view's delay arcs leave on-chip variation to the top, which derates them there, so the
# outputs are reported without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port [by_name [all_outputs]] {
  foreach clock [lsort [dict keys $clock_ports]] {
    foreach edge {rise fall} {
      port_paths $port $clock $edge late -${edge}_from [get_clocks $clock] -to $port -path_delay max
      port_paths $port $clock $edge early -${edge}_from [get_clocks $clock] -to $port -path_delay min
    }
  }
}
close $report
