# One routed level at one corner (VIEW_CORNER), as its hand-off views are written and checked
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

# The constraints are read without the input driver, whose delay would otherwise go into every arc
set ::env(SDC_FOR_VIEWS) 1

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_PARASITICS)_$corner.spef

# The top adds the source latency of its own tree, so a view carries only the level's own
set_clock_latency -source 0 [all_clocks]
