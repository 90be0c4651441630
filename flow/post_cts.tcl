# Timing repair once the clock tree stands
# The port budgets count from the registers' mean clock arrival, which the constraints can only
# find once the tree is built, so they are read again before the repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
