# Broken copies of the placed lane, each of which flow/ci_checks.tcl must reject (exit 1).
# Use: make -C flow lane-run RUN_SCRIPT=$PWD/tests/cases/ci_checks_bad.tcl writes them to the lane's
# results folder, then make -C flow lane-run RUN_SCRIPT=$PWD/flow/ci_checks.tcl with PLACE_STAGE=ci_bad_macro,
# with PLACE_STAGE=ci_bad_supply, or with SDC_FILE set to ci_bad.sdc in that folder, must fail each time.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Bank moved onto the other
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
lassign $banks first second
# The database refuses to move a FIRM instance, so the status is lifted for the move.
set status [$second getPlacementStatus]
set home [$second getLocation]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus $status
write_db $::env(RESULTS_DIR)/ci_bad_macro.odb
$second setPlacementStatus PLACED
$second setLocation {*}$home
$second setPlacementStatus $status

# Cell without its VDD
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {[[$inst getMaster] getType] eq "CORE" && $iterm ne "NULL"} {
    puts "disconnected [$inst getName]/VDD"
    $iterm disconnect
    break
  }
}
write_db $::env(RESULTS_DIR)/ci_bad_supply.odb

# Constraint on a port that does not exist
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set copy [open $::env(RESULTS_DIR)/ci_bad.sdc w]
puts $copy $constraints
puts $copy {set_input_delay 1.0 -clock clk [get_ports mag_spare]}
close $copy
