# The lane's abstract and the timing view of one corner from its routed
# layout. Each corner's view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output,
# and without the ports' driving cell, which the view would count into
# every arc.
set ::env(OMX_VIEW) 1
source flow/common.tcl
set clock_tree_built 1
load_stage 11_final

read_spef $build/$level.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
set view $build/views/${level}_pin_[string tolower $corner]
write_timing_model -library_name ${level}_[string tolower $corner] $view.lib

# rx_clk reaches no register of the top, so the top's rx budgets count from
# this mean arrival, which the view then takes as its rx_clk reference
set handle [open $view.rx_clk w]
puts $handle [mean_clock_arrival rx_clk]
close $handle
