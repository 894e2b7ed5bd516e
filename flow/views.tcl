# The lane's abstract and the timing view of one corner from its placement,
# so that the top can be placed before the lane is routed. Both are
# estimates. Each corner's view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
set ::env(OMX_VIEW) 1
source flow/common.tcl
load_stage 6_place

estimate_parasitics -placement
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/${level}_est.lef
}
set suffix [string tolower $corner]
write_timing_model -library_name ${level}_est_$suffix $build/views/${level}_est_$suffix.lib
