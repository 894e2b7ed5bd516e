source flow/common.tcl
set view_corners {SS FF}
set clock_tree_built 1
load_stage 8_global_route

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1

save_stage 9_route
