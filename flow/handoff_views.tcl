# The top's abstract and the timing view of one corner from its routed
# layout, so that the chip can place and time it. Each corner is written
# in a session of its own, as the lane's are. The lanes are linked by the
# views that the top was signed off with, which count rx_clk from the mean
# arrival at the lane's registers.
set ::env(OMX_VIEW) 1
source flow/common.tcl
set clock_tree_built 1
load_stage 11_final

read_spef $build/$level.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix $build/views/${level}_$suffix.lib
