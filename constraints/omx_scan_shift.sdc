set here [file dirname [info script]]

# clocks
# scan_clk reaches the top's flops through the root mux and each lane through
# its own scan_clk pin and its core_clk pin.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In shift mode every clock mux passes scan_clk and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The lanes' rx muxes pass scan_clk in this mode, so the line clocks reach
# no register; they are held still for timing.
set_case_analysis 0 [get_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source [file join $here omx_macro_derate.sdc]
source /opt/signoff/sdc.tcl

# ports at 40% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data* odu_ready scan_in*}]
set timed_outputs [get_ports {odu_data* odu_valid odu_start scan_out*}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
# the tester holds the signal inputs through each edge, as in capture
# (constraints/omx_capture_budget.tcl); scan_in keeps a hold budget of 0
source [file join $here omx_capture_budget.tcl]
set_input_delay {*}$scan_outside -min $test_input_hold [get_ports {rx_data* odu_ready}]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# The resets are asynchronous. The synchronizers' test bypass makes them
# plain inputs of the logic in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
