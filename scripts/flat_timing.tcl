# Flat setup and hold of ascella_rmi with its four lanes, for one mode (SIGNOFF_MODE) and one corner (CORNER)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc read_file {kind path args} {
    if {![file readable $path]} {
        puts "flat timing: cannot read $kind $path"
        exit 2
    }
    puts "read $kind $path"
    switch -- $kind {
        liberty { read_liberty $path }
        netlist { read_verilog $path }
        spef    { read_spef {*}$args $path }
    }
}

set mode [need SIGNOFF_MODE]
set corner [need CORNER]
set top_netlist [need TOP_NETLIST]
set lane_netlist [need LANE_NETLIST]
set top_parasitics [need TOP_PARASITICS]
set lane_parasitics [need LANE_PARASITICS]
set sdc_file [need SDC_FILE]
set report_dir [need REPORT_DIR]
set kit [need PDK_ROOT]/ihp-sg13g2/libs.ref

# Corners
# The kit's SRAM views stop at -55 C on the fast side, against -40 C for the cells.
switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "flat timing: no corner '$corner' (slow or fast)"
        exit 2
    }
}

# Libraries and netlists
read_file liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_file liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_file netlist $lane_netlist
read_file netlist $top_netlist
link_design ascella_rmi

set lanes [get_cells -quiet u_lane*]
if {[llength $lanes] != 4} {
    puts "flat timing: [llength $lanes] lane instances in $top_netlist, expected 4"
    exit 1
}
set black_boxes [get_cells -quiet -hierarchical -filter "ref_name == rmi_lane && is_hierarchical == false"]
if {[llength $black_boxes] != 0} {
    puts "flat timing: the lanes are not linked to $lane_netlist"
    exit 1
}

# Parasitics
# Each lane copy gets the lane's own extraction under its instance path.
read_file spef $top_parasitics
foreach lane [lsort [lmap cell $lanes {get_full_name $cell}]] {
    read_file spef $lane_parasitics -path $lane
}

# Constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {![file readable $sdc_file]} {
    puts "flat timing: cannot read sdc $sdc_file"
    exit 2
}
puts "read sdc $sdc_file (mode $mode)"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics coverage
file mkdir $report_dir
set stem $report_dir/${mode}_$corner
report_parasitic_annotation > $stem.annotation.rpt
set unannotated 0
set counted 0
set annotation [open $stem.annotation.rpt]
foreach line [split [read $annotation] \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr unannotated $count
        incr counted
    }
}
close $annotation
if {$counted == 0} {
    puts "flat timing: no count of unannotated drivers in $stem.annotation.rpt"
    exit 1
}

# Slack
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc show {label result} {
    if {$result eq {}} {
        return "$label none"
    }
    lassign $result slack endpoint
    return [format "%s %+.3f ns (%s)" $label $slack $endpoint]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $stem.hold.rpt

set lane_pins [get_pins u_lane*/*]
set setup [worst max]
set hold [worst min]
set crossing_setup [worst max -through $lane_pins]
set crossing_hold [worst min -through $lane_pins]

puts "flat timing $mode $corner: [show setup $setup], [show hold $hold]"
puts "flat timing $mode $corner across the lane pins: [show setup $crossing_setup], [show hold $crossing_hold]"
puts "flat timing $mode $corner: $unannotated drivers without parasitics"
puts "reports $stem.setup.rpt $stem.hold.rpt"

# Clock arrival at the registers
# Each register's latency is taken midway between its early and late arrival, as sign-off
# does. Macros are no sinks of the tree and are left out.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
        continue
    }
    # The register port's flops sit behind a clock mux and run on cfg_clk outside test mode
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk"} {
        continue
    }
    set name [get_full_name $pin]
    if {![regexp {^(u_lane\d)/} $name -> group]} {
        set group top
    }
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals $group $latency
    dict lappend arrivals all $latency
}
foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "flat clock %s %s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $mode $corner $group [llength $values] $low $high $mean [expr {$high - $low}]]
}

if {$setup eq {} || $hold eq {}} {
    puts "flat timing: no timed path"
    exit 1
}
if {$unannotated > 0 || [lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    exit 1
}
exit 0
