set here [file dirname [info script]]

# clocks
create_clock -name rx_clk -period 1204 [get_ports rx_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# In functional mode the rx mux passes rx_clk and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source /opt/signoff/sdc.tcl

# rx interface
# The top port allows 480 ps. The 60 ps added here cover the difference
# between the top's data and clock routes from its ports to the lane pins.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 540 [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_data*]

# The rx reset is asynchronous into its synchronizer.
set_max_delay 1204 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# core interface
# Both sides register these signals, so each side keeps 40% of the period
# and the route between the lane and the top gets the rest.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 376 [get_ports {core_reset dsk_pop dsk_flush}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_reset dsk_pop dsk_flush}]
set_output_delay {*}$core_outside -max 376 [get_ports {dsk_data* dsk_marker dsk_valid dsk_lane_id* dsk_status*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dsk_data* dsk_marker dsk_valid dsk_lane_id* dsk_status*}]

# scan ports, chain 0 on rx and chain 1 on core
set_input_delay {*}$rx_outside -max 480 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 480 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 376 [get_ports {scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 376 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1]}]

source [file join $here omx_lane_crossings.sdc]
