# Bad input for scripts/flat_timing.tcl as its SDC_FILE: the top's constraints with a setup uncertainty on clk that no path can meet
source [file join [file dirname [file normalize [info script]]] .. .. constraints ascella_rmi.sdc]
set_clock_uncertainty -setup 9.0 [get_clocks clk]
