# rmi_lane_b2 constraints, one file for the modes func, shift, capture and mbist

# Mode
# Sign-off names the mode. Without a name we are in the layout flow or in synthesis,
# which time the functional clock with scan_en and test_mode left free, so that
# repair also sees the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}

switch -- $sdc_mode {
    flow    { set core_period 8.5;  set test_mode_value {}; set scan_en_value {} }
    func    { set core_period 8.5;  set test_mode_value 0;  set scan_en_value 0 }
    mbist   { set core_period 8.5;  set test_mode_value 0;  set scan_en_value 0 }
    capture { set core_period 8.5;  set test_mode_value 1;  set scan_en_value 0 }
    shift   { set core_period 40.0; set test_mode_value 1;  set scan_en_value {} }
    default { error "rmi_lane_b2 has no mode '$sdc_mode'" }
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode settings
# test_mode is a static strap, 1 only in scan shift and capture.
if {$test_mode_value ne ""} {
    set_case_analysis $test_mode_value [get_ports test_mode]
}
# scan_en is held low outside shift, so capture times the functional paths.
if {$scan_en_value ne ""} {
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# Port environment
# Timing views of the lane are written with SDC_FOR_VIEWS=1 and no driver, since a
# view would otherwise carry the driver's delay into every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane interface
# Every lane port is registered on the lane side and on the top's side, so each level
# gets half the period.
set lane_inputs [get_ports {rst_n bcast_valid bcast_first bcast_pass* bcast_i* bcast_q* hyp_* tbl_* mag_ready mbist_start}]
set lane_outputs [get_ports {bcast_ready mag_valid mag_cell* mag_lo* mag_hi* mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 4.25 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 4.25 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Scan
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
# In the flow test_mode is left free and timed like scan_en, so that the clock
# gates that it drives are timed and repaired.
if {$test_mode_value eq ""} {
    set_input_delay {*}$outside -max $scan_budget [get_ports test_mode]
    set_input_delay {*}$outside -min 0.0 [get_ports test_mode]
}
# scan_out leaves through the lockup latches, which open on the falling edge. It
# carries data only in shift, so outside shift nothing downstream reads it. The
# latches are put in with the scan chains, so a netlist without them has no path.
set lockups [all_registers -level_sensitive]
if {$sdc_mode ne "shift" && [llength $lockups]} {
    set_false_path -through [get_pins -of_objects $lockups -filter {direction == output}] -to [get_ports scan_out*]
}
