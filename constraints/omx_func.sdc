set here [file dirname [info script]]

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1204 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 35 [get_clocks rx_clk$lane]
}
set_clock_uncertainty -hold 8 [all_clocks]

# In functional mode the root mux and the lanes' rx muxes pass the line
# clocks, and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test controller holds scan_clk low in this mode. The lanes' views
# carry the arcs of their scan_clk pins for the shift mode, and this keeps
# those pins still here, as the line clocks are held in scan_shift.
set_case_analysis 0 [get_ports scan_clk]

source [file join $here omx_ports.sdc]
source [file join $here omx_derate.sdc]
source [file join $here omx_macro_derate.sdc]
source /opt/signoff/sdc.tcl

# lanes
# Every register of a line clock is inside its lane. Where the lane is a
# hardened block, no mean arrival of the top can see them, so the lane's
# timing view counts rx_clk from the mean arrival at its registers and its
# clock pin is the reference. Timed flat, the registers are seen directly.
foreach lane {0 1 2 3} {
    if {[get_property [get_cells u_lane$lane] is_hierarchical]} {
        set rx_outside [at_mean_arrival rx_clk$lane]
    } else {
        set rx_outside [list -clock rx_clk$lane -reference_pin [get_pins u_lane$lane/rx_clk]]
    }
    set_input_delay {*}$rx_outside -max 480 [get_ports rx_data$lane*]
    set_input_delay {*}$rx_outside -min 0 [get_ports rx_data$lane*]
    set_input_delay {*}$rx_outside -max 480 [get_ports "scan_in\[[expr {2 * $lane}]\]"]
    set_input_delay {*}$rx_outside -min 0 [get_ports "scan_in\[[expr {2 * $lane}]\]"]
    set_output_delay {*}$rx_outside -max 480 [get_ports "scan_out\[[expr {2 * $lane}]\]"]
    set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[[expr {2 * $lane}]\]"]
}

# The lane resets are asynchronous into the lanes' synchronizers.
set_max_delay 1204 -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]

# The core reset is asynchronous into its synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ODU output
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 [get_ports odu_ready]
set_input_delay {*}$core_outside -min 0 [get_ports odu_ready]
set_output_delay {*}$core_outside -max 425 [get_ports {odu_data* odu_valid odu_start}]
set_output_delay {*}$core_outside -min 0 [get_ports {odu_data* odu_valid odu_start}]

# core scan ports, the lanes' chain 1 and the top's own four
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 376 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 376 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
