source flow/common.tcl
set view_corners {SS FF}
set clock_tree_built 1
load_stage 9_route

# The routed layout is kept as it stands unless a check misses its margin.
# It is saved before extraction, which drops the router's patches. Hold
# keeps a few picoseconds, since sign-off's own extraction read up to 3 ps
# less than the flow's on the lane.
save_stage 10_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "routed: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin} {
    exit
}

# repair on the extracted wires, new and moved cells routed again
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1

save_stage 10_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
