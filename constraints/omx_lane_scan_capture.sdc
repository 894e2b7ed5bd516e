set here [file dirname [info script]]

# clocks
# The top's root mux sends scan_clk down the core tree to core_clk, and its
# own branch to scan_clk. The two pins are driven by unshared trees, so each
# gets the top's range of arrival at this corner as its source latency.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join $here omx_capture_budget.tcl]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
foreach {port budget} [list core_clk $capture_core_pin scan_clk $capture_scan_pin] {
    lassign [dict get $budget $role] earliest latest
    set_clock_latency -source -early $earliest -clock scan_clk [get_ports $port]
    set_clock_latency -source -late $latest -clock scan_clk [get_ports $port]
}

# In capture the rx mux passes scan_clk and the scan flops take D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the line clock low through the pattern.
set_case_analysis 0 [get_ports rx_clk]

# The tester holds the rx reset inactive through the pattern. The test
# bypass of its synchronizer passes the pin to one scan flop, which then
# captures the inactive level.
set_case_analysis 1 [get_ports rx_rst_n]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source /opt/signoff/sdc.tcl

# ports at 40% of the scan period, as in shift
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data* core_reset dsk_pop dsk_flush scan_in*}]
set timed_outputs [get_ports {dsk_data* dsk_marker dsk_valid dsk_lane_id* dsk_status* scan_out*}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 4000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs
