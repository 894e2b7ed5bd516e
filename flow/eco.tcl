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
# A lane is tuned again here only where it is outside its balance window,
# since a stage added or taken off is timed on estimated wires: in one build
# a stage taken off lane 2 inside its window left it 15.3 ps off at SS once
# routed.
set branch_off 0
if {[info exists scan_branch_pins]} {
    source flow/scan_clock_branch.tcl
    set branch_off [scan_branch_off 1.0]
    puts "scan_clk branch [expr {$branch_off ? "off" : "within"}] its balance window"
}
# Pins of the core tree over the clock-path slew limit on the extracted
# wires, by net. Placed wires read the tree faster than routed ones, and in
# release 1.2.1's first build two SRAM gates on a long feed came to 70.0 ps
# and the gates on one leaf net to 61.1 ps, all within the limit at the
# tree stage. Where the level's settings name the limit.
proc clock_slew_misses {} {
    set misses {}
    if {![info exists ::clock_path_slew_limit]} {
        return $misses
    }
    foreach pattern {BUF* INV* ICG* SDFH* fake*} {
        foreach cell [get_cells -filter "ref_name =~ $pattern"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]
                    || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                    continue
                }
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew > $::clock_path_slew_limit} {
                    dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
                }
            }
        }
    }
    return $misses
}
set clock_misses [clock_slew_misses]
puts "routed: [dict size $clock_misses] clock nets with pins over the clock-path slew limit"
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_violations == 0 && !$branch_off
    && ![dict size $clock_misses]} {
    exit
}

# repair on the extracted wires, new and moved cells routed again
global_route -start_incremental

# Each such net's driver steps up through the tree's cells, timed again on
# the extracted wires after each step, since one step left a bank gate at
# 63.8 ps in one build. Where it is at the strongest already and a pin is
# still over, the far pins get a buffer of their own beside them, whose
# delay the early SRAM pins of banks 0 and 1 can take.
proc pins_over_slew {pins} {
    foreach pin $pins {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_path_slew_limit} {
            return 1
        }
    }
    return 0
}
set scale [[ord::get_db_block] getDbUnitsPerMicron]
dict for {net pins} $clock_misses {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set at [lsearch -exact $clock_buffers [get_property $driver ref_name]]
    while {$at >= 0 && $at < [llength $clock_buffers] - 1 && [pins_over_slew $pins]} {
        incr at
        set master [lindex $clock_buffers $at]
        replace_cell $driver $master
        puts "clock slew: [get_full_name $driver] to $master for [llength $pins] pins of $net"
    }
    if {[pins_over_slew $pins]} {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double($scale)}]
            set y [expr {$y + $pin_y / double($scale)}]
        }
        set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
        insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location $location \
            -buffer_name clock_slew_buffer -net_name clock_slew_net
        puts "clock slew: $eco_clock_buffer before [llength $pins] pins of $net"
    }
}
if {[info exists scan_branch_pins]} {
    size_branch_drivers
    set branch_off [scan_branch_off 1.0]
}
if {$branch_off} {
    tune_scan_branch "" eco 1 1.0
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
puts "after the ECO: [dict size [clock_slew_misses]] clock nets with pins over the clock-path slew limit"
report_stage eco
