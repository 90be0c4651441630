# Delays and timing checks of one routed level at one corner, from its final netlist and extraction

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write sdf: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc read_input {kind path args} {
    if {![file readable $path]} {
        puts "write sdf: cannot read $kind $path"
        exit 2
    }
    puts "read $kind $path"
    switch -- $kind {
        liberty { read_liberty $path }
        netlist { read_verilog $path }
        spef    { read_spef {*}$args $path }
    }
}

set design [need SDF_DESIGN]
set corner [need CORNER]
set netlist [need SDF_NETLIST]
set parasitics [need SDF_PARASITICS]
set output [need SDF_FILE]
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
        puts "write sdf: no corner '$corner' (slow or fast)"
        exit 2
    }
}

# Libraries
# The cells' library comes first, since the SDF takes its time unit.
read_input liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_input liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {[info exists ::env(SDF_PARTITION_LIB)] && $::env(SDF_PARTITION_LIB) ne ""} {
    read_input liberty $::env(SDF_PARTITION_LIB)
}

# Netlist and parasitics
read_input netlist $netlist
link_design $design
read_input spef $parasitics

# Every driver of a net must carry the extraction. A partition's output that the top leaves
# open drives a net with no load, which the extraction skips, so it is counted apart.
set report [file rootname $output].annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set unannotated 0
set open_outputs 0
set counted 0
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
        incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne {} && [llength [get_pins -quiet -of_objects $net]] == 1} {
            incr open_outputs
        } else {
            incr unannotated
        }
    }
}
close $channel
if {$counted != 2} {
    puts "write sdf: no count of unannotated drivers in $report"
    exit 1
}
puts "write sdf $design $corner: $unannotated drivers without parasitics, $open_outputs open outputs"
if {$unannotated > 0} {
    exit 1
}

write_sdf -digits 4 -no_timestamp -compute_unused_arcs $output
puts "write sdf $design $corner: $output"
exit 0
