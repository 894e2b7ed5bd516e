source flow/common.tcl
set view_corners {SS FF}
set clock_tree_built 1
load_stage 9_route

# Root buffers that the tree stage keeps, so as not to move the layout
# behind it, come out here (routed_unbuffered_clock_pins), and their ports'
# nets are routed again.
if {[info exists routed_unbuffered_clock_pins]} {
    global_route -start_incremental
    foreach name $routed_unbuffered_clock_pins {
        remove_root_buffer $name
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_unbuffered_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
}

# Extraction drops the router's patches, so the routed layout is saved
# first. The timer sees the extracted wires only once they are read back
# from the SPEF.
save_stage 10_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/route.spef
read_spef $build/reports/route.spef
report_stage route

# scan_en is held constant in every mode, so the timer gives its nets no
# slew and the earlier repairs left a slow branch of its tree. Its case
# analysis is lifted while slew is judged and repaired. Where the level's
# settings ask for it (eco_time_scan_enable), the capture modes also time
# scan_en under its budget while it is free, and hold is judged and
# repaired in that state as well.
# The lane leaves it unset, since scan_en reaches the lane through the
# top's tree and the top's flat report times it there.
source constraints/omx_scan_enable_budget.tcl
if {![info exists eco_time_scan_enable]} {
    set eco_time_scan_enable 0
}
proc free_scan_enable {free} {
    foreach mode [lmap object [get_modes] {get_name $object}] {
        set_mode $mode
        if {!$free} {
            set_case_analysis [expr {$mode eq "scan_shift"}] [get_ports scan_en]
        } elseif {$::eco_time_scan_enable && [string match scan_capture_* $mode]} {
            time_scan_enable
        } else {
            unset_case_analysis [get_ports scan_en]
        }
    }
    set_mode func
}

# The routed layout is kept as it stands unless a check misses its margin.
# Hold keeps a few picoseconds, since flat timing over both levels reads a
# block's hold a little worse than the block alone.
proc routed_slack {} {
    free_scan_enable 1
    set slew_violations [sta::max_slew_violation_count]
    set free_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    free_scan_enable 0
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$::eco_time_scan_enable} {
        set hold [expr {min($hold, $free_hold)}]
    }
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold $slew_violations
}
lassign [routed_slack] setup_slack hold_slack slew_violations
puts "routed: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $slew_violations pins over slew"
set branch_off 0
if {[info exists scan_branch_pins]} {
    source flow/scan_clock_branch.tcl
    set branch_off [scan_branch_off]
    puts "scan_clk branch [expr {$branch_off ? "off" : "within"}] half its balance window"
}
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_violations == 0 && !$branch_off} {
    exit
}

# repair on the extracted wires, new and moved cells routed again
global_route -start_incremental
if {$branch_off} {
    tune_scan_branch "" eco 1
}
free_scan_enable 1
repair_design
free_scan_enable 0
repair_setup $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
if {$eco_time_scan_enable} {
    free_scan_enable 1
    repair_timing -hold -hold_margin $eco_hold_margin
    free_scan_enable 0
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1

save_stage 10_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco.spef
read_spef $build/reports/eco.spef
lassign [routed_slack] setup_slack hold_slack slew_violations
puts "after the ECO: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $slew_violations pins over slew"
report_stage eco
