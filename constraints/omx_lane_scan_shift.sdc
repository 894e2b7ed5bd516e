set here [file dirname [info script]]

# clocks
# The top's root mux sends scan_clk down the core tree, so the lane sees it
# on core_clk as well as on its own scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In shift mode the rx mux passes scan_clk and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source /opt/signoff/sdc.tcl

# ports at 40% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data* core_reset dsk_pop dsk_flush scan_in*}]
set timed_outputs [get_ports {dsk_data* dsk_marker dsk_valid dsk_lane_id* dsk_status* scan_out*}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
# The tester holds the top's signal inputs, which reach the rx_data pins,
# through each edge, as in capture (constraints/omx_capture_budget.tcl); the
# scan inputs and the inputs from the top's registers keep a hold budget of 0.
source [file join $here omx_capture_budget.tcl]
set_input_delay {*}$scan_outside -min $test_input_hold [get_ports rx_data*]
set_input_delay {*}$scan_outside -min 0 [get_ports {core_reset dsk_pop dsk_flush scan_in*}]
set_output_delay {*}$scan_outside -max 4000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# The rx reset is asynchronous. The test bypass of its synchronizer makes
# it a plain input of the rx logic in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

source [file join $here omx_lane_crossings.sdc]
