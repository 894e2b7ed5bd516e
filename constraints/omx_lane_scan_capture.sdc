set here [file dirname [info script]]

# clocks
# The top sends scan_clk to core_clk through its root mux and core tree,
# and to scan_clk by a branch of its own. The two pins are driven by
# unshared trees, so each is a clock of its own, with the top's range of
# arrival at this corner as its source latency, and every path between
# them is timed.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_clk_core}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_core}]

source [file join $here omx_capture_budget.tcl]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
foreach {clock budget} [list scan_clk_core $capture_core_pin scan_clk $capture_scan_pin] {
    lassign [dict get $budget $role] earliest latest
    set_clock_latency -source -early $earliest [get_clocks $clock]
    set_clock_latency -source -late $latest [get_clocks $clock]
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

# ports at 40% of the scan period, as in shift, each against the tree
# whose registers it meets
set rx_outside [at_mean_arrival scan_clk]
set core_outside [at_mean_arrival scan_clk_core]
set_input_delay {*}$rx_outside -max 4000 [get_ports {rx_data* scan_in[0]}]
set_input_delay {*}$rx_outside -min $test_input_hold [get_ports {rx_data* scan_in[0]}]
set_output_delay {*}$rx_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
set core_inputs [get_ports {core_reset dsk_pop dsk_flush scan_in[1]}]
set core_outputs [get_ports {dsk_data* dsk_marker dsk_valid dsk_lane_id* dsk_status* scan_out[1]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 [get_ports {core_reset dsk_pop dsk_flush}]
set_input_delay {*}$core_outside -min $test_input_hold [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
