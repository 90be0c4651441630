# B2 lane timing view of one corner and its abstract, from the routed lane

# Only this corner's libraries are loaded. With several corners loaded, the fast view gets the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Constraints and parasitics
# SDC_FOR_VIEWS=1 leaves out the input driver, whose delay would otherwise go into every arc.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_PARASITICS)_$corner.spef

# Views
# The top adds the latency of its own tree, so the model carries only the lane's.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 3
write_timing_model -library_name rmi_lane_b2_$corner $::env(VIEW_DIR)/rmi_lane_b2_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmi_lane_b2.lef
