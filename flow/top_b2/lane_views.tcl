# Lane B2 timing view of one corner (VIEW_CORNER) and its abstract, from the placed lane
# One corner to a session: with several loaded, every view gets the slow corner's clock-to-output
# and hides hold misses at the top. SDC_FOR_VIEWS=1 leaves out the input driver, whose delay
# would otherwise go into every arc.
set corner $::env(VIEW_CORNER)
set ::env(SDC_FOR_VIEWS) 1

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Views
# The lane has no clock tree yet, so its clock stays ideal. Note that its clk pin then carries
# a minimum pulse width far beyond the period, which is an artefact of the unbuffered clock net.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rmi_lane_b2_$corner $::env(VIEW_DIR)/rmi_lane_b2_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmi_lane_b2.lef
