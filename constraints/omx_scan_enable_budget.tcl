# Budget of scan_en in scan_capture. The constraints of every mode hold
# scan_en constant by case analysis, so the sign-off does not time its
# change between the last shift edge and the capture edge. The flat report
# and the top's ECO time it under this budget, the test modes' budget of
# the signal ports (Interface of omx, section Timing at the ports): the
# tester changes scan_en 4000 ps after a scan_clk edge at the latest and
# not before the edge, counted from the mean scan_clk arrival.
set scan_enable_latest 4000
set scan_enable_earliest 0

# Lift the case analysis on scan_en and apply the budget, in the current
# mode, which must be a capture mode.
proc time_scan_enable {} {
    global scan_enable_latest scan_enable_earliest
    set enable [get_ports scan_en]
    unset_case_analysis $enable
    set reference [at_mean_arrival scan_clk]
    set_input_delay {*}$reference -max $scan_enable_latest $enable
    set_input_delay {*}$reference -min $scan_enable_earliest $enable
}
