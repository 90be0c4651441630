# Lane timing view of one corner (VIEW_CORNER) and the abstract LEF, from the last placed database
# The SDC is read with SDC_FOR_VIEWS=1, which leaves out the input driver: a view would
# otherwise count the driver's delay into every arc.
set corner $::env(VIEW_CORNER)
set ::env(SDC_FOR_VIEWS) 1

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rmi_lane_$corner $::env(VIEW_DIR)/rmi_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmi_lane.lef
