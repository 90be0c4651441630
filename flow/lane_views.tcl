# Lane timing view of one corner (VIEW_CORNER) and the abstract LEF, from a saved lane database
# Each corner gets a session of its own: with several corners loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top. The constraints are read with
# SDC_FOR_VIEWS=1, which leaves out the input driver, whose delay would otherwise go into every arc.
set corner $::env(VIEW_CORNER)
set source $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set ::env(SDC_FOR_VIEWS) 1

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $source.odb

# Parasitics
# A routed lane has its extraction at this corner (VIEW_PARASITICS), an earlier one only estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_PARASITICS)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_PARASITICS)_$corner.spef
} else {
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
}

# Views
# The top adds the source latency of its own tree, so the model carries only the lane's.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 3
write_timing_model -library_name rmi_lane_$corner $::env(VIEW_DIR)/rmi_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmi_lane.lef
