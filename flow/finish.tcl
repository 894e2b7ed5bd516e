source flow/common.tcl
set view_corners {SS FF}
set clock_tree_built 1
load_stage 10_eco

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 11_final

# parasitics and timing of the final layout, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$level.spef
read_spef $build/$level.spef
report_stage final
