# Timing view of a routed level at one corner, or with VIEW_ABSTRACT=1 its abstract LEF
source [file join [file dirname [info script]] handoff_load.tcl]

if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
}
