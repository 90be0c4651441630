# Usage: gatesyn tools/synth_b2.tcl TOP FILE_LIST SDC OUT_DIR [-reset PORT].. [-blackbox MODULE].. [-macro NAME]..

lassign $argv top file_list sdc out_dir
set resets {}
set blackboxes {}
set macros {}
foreach {option value} [lrange $argv 4 end] {
    switch -- $option {
        -reset    { lappend resets $value }
        -blackbox { lappend blackboxes $value }
        -macro    { lappend macros $value }
        default   { error "unknown option $option" }
    }
}
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth_b2.tcl TOP FILE_LIST SDC OUT_DIR \[-reset PORT\].. \[-blackbox MODULE\].. \[-macro NAME\].."
}
file mkdir $out_dir

set_thread_count 4

# Libraries
# B2's levels name their SRAM macros on the command line, since the lane's banks are
# 256x64 macros that release 1.1's script does not read. The slow corner sets the
# clock. The first Liberty file gives the units, so the standard cells come first and
# the macros after them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology LEF, not the library's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to layout or to the RTL
# Clock gates come only from the RTL's wrapper, scan flops and lockup latches are
# put in by the layout scripts, and delay cells are for hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfrbp* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register names and polarity kept for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $resets]} {
    set_reset_inputs $resets
}

# Design
set channel [open $file_list]
set files {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $channel
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# Constraints, in the flow's default mode
read_sdc -read_dir /opt/signoff $sdc

# The RTL's clock gates and clock muxes stay as placed, even where an enable is
# constant, so that the constraints and the tree builder find them.
set placed_clock_cells [get_cells -hierarchical -quiet -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2}]
if {[llength $placed_clock_cells]} {
    set_dont_touch $placed_clock_cells
}

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
report_check_types -violators > $out_dir/synth_design_rules.txt
write_register_record $out_dir/synth_registers.tsv

# Reference for eqcheck
write_reference -findings $out_dir/ref.found $out_dir/ref.v
