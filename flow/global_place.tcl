source flow/common.tcl
load_stage 3_scan_swap

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 4_global_place
