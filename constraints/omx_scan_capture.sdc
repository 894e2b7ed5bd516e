set here [file dirname [info script]]

# clocks
# scan_clk reaches the top's registers through the root mux and the core
# tree, and each lane through its core_clk pin and its own scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# In capture every clock mux passes scan_clk and the scan flops take D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the line clocks and core_clk low through the pattern.
set_case_analysis 0 [get_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk}]

# The tester holds the resets inactive through the pattern. The test bypass
# of each reset synchronizer passes its pin to one scan flop, which then
# captures the inactive level.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source [file join $here omx_macro_derate.sdc]
source /opt/signoff/sdc.tcl

# ports at 40% of the scan period, as in shift; the tester holds the
# inputs through the capture edge (constraints/omx_capture_budget.tcl)
source [file join $here omx_capture_budget.tcl]
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data* odu_ready scan_in*}]
set timed_outputs [get_ports {odu_data* odu_valid odu_start scan_out*}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
set_input_delay {*}$scan_outside -min $test_input_hold $timed_inputs
set_output_delay {*}$scan_outside -max 4000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs
