# The lane's abstract and the timing view of one corner and mode from its
# routed layout. Each view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output,
# and without the ports' driving cell, which the view would count into
# every arc.
set ::env(OMX_VIEW) 1
source flow/common.tcl
set clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

if {$mode eq "func"} {
    load_stage 11_final
    read_spef $build/$level.spef
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
    }
    set view $build/views/${level}_pin_[string tolower $corner]
    write_timing_model -library_name ${level}_[string tolower $corner] $view.lib

    # rx_clk reaches no register of the top, so the top's rx budgets count
    # from this mean arrival, which the view then takes as its rx_clk
    # reference
    set handle [open $view.rx_clk w]
    puts $handle [mean_clock_arrival rx_clk]
    close $handle
} else {
    # In the test modes the top drives the lane's scan_clk and core_clk pins
    # from two different points, the first by its own branch and the second
    # through the root mux and the core tree. The view keeps them apart as
    # two clocks with no source latency, so that each port's arcs are related
    # to the pin whose tree clocks its registers. The capture constraints
    # name the same two clocks, and their budget is dropped here.
    load_stage 11_final 0
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    read_sdc constraints/${level}_$mode.sdc
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
    set_clock_latency -source 0 [get_clocks {scan_clk scan_clk_core}]
    set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_clk_core}]
    set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_core}]
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    read_spef $build/$level.spef
    set name [dict get {scan_shift shift scan_capture capture} $mode]
    write_timing_model -library_name ${level}_${name}_[string tolower $corner] \
        $build/views/${level}_${name}_pin_[string tolower $corner].lib

    # the mean capture arrival at each tree's registers from its pin, from
    # which the top sets the arrival at the scan_clk pin
    if {$mode eq "scan_capture"} {
        set handle [open $build/views/${level}_capture_[string tolower $corner].insertion w]
        puts $handle "core_clk [mean_clock_arrival scan_clk_core]"
        puts $handle "scan_clk [mean_clock_arrival scan_clk]"
        close $handle
    }
}
