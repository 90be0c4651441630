# ascella_rmi_b2 constraints, one file for the modes func, shift, capture, mbist and tap

# Mode
# Sign-off names the mode. Without a name we are in the layout flow or in synthesis,
# which time the functional clocks with scan_en and test_mode left free, so that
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
    tap     { set core_period 8.5;  set test_mode_value 0;  set scan_en_value 0 }
    capture { set core_period 8.5;  set test_mode_value 1;  set scan_en_value 0 }
    shift   { set core_period 40.0; set test_mode_value 1;  set scan_en_value {} }
    default { error "ascella_rmi_b2 has no mode '$sdc_mode'" }
}

# Clocks
# With test_mode at 1 the register port's domain runs on clk through its clock
# mux, so cfg_clk is only defined while test_mode is 0 or free.
set register_clock_runs [expr {$test_mode_value ne "1"}]
set register_period 40.0
set tap_period 50.0

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {$register_clock_runs} {
    create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
    set_clock_uncertainty -setup [expr {0.03 * $register_period}] [get_clocks cfg_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
}

create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tap_period}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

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
# Timing views are written with SDC_FOR_VIEWS=1 and no driver, since a view would
# otherwise carry the driver's delay into every arc.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# Sample stream
set sample_inputs [get_ports {smp_valid smp_i* smp_q* smp_last}]
set_input_delay {*}$core_outside -max 3.4 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 4.25 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# Result stream
set result_outputs [get_ports {res_valid res_mag* res_hyp* res_cell*}]
set_input_delay {*}$core_outside -max 4.25 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.25 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Bus pipe
set_input_delay {*}$core_outside -max 4.7 [get_ports bus_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports bus_in*]
set_output_delay {*}$core_outside -max 4.25 [get_ports bus_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports bus_out*]

# Scan
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
# In the flow test_mode is left free and timed like scan_en, so that the clock
# gates, clock mux and reset bypasses that it drives are timed and repaired.
if {$test_mode_value eq ""} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports test_mode]
    set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]
}

# Register port
# While test_mode is 1 or free the port's registers can run on clk, so the port
# is then timed against clk, as the tester drives it in scan capture.
if {$test_mode_value eq "0"} {
    set register_outside [at_mean_arrival cfg_clk]
    set register_budget [expr {0.45 * $register_period}]
} else {
    set register_outside $core_outside
    set register_budget [expr {0.45 * $core_period}]
}
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Test access port
# tdo is launched on the falling edge of tck and read on the rising edge, so its
# register has half a period less the budget, about 1 ns.
set tap_budget [expr {0.45 * $tap_period}]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain. The bound keeps each reset net within one period of the
# fastest clock that it reaches.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n reaches the register port's domain, which runs on clk in test mode.
set register_domain_period [expr {$register_clock_runs ? $register_period : $core_period}]
set_max_delay $register_domain_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
# trst_n clears the TAP controller directly, without a release synchronizer, and
# is released with tms high.
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Register port crossings
# Every crossing is bounded by one core period, the shorter period of the two
# sides, so held data settles before the synchronized strobe that qualifies it.
# The request and the front end's hold enter clk through two-flop synchronizers,
# and the write strobe, address and write data are held until the acknowledge.
if {$register_clock_runs} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
    # The core's acknowledge enters cfg_clk through a two-flop synchronizer, and
    # the read data is held while it is high.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# MBIST crossings
# The run bit enters clk through a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Done enters tck through a two-flop synchronizer, pass and the fail bits are held
# stable while done is high, and the core reset clears the TAP's copies of them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
