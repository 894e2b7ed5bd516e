source flow/common.tcl

read_views
read_verilog $build/synth/$level.v
link_design $level
read_constraints

# cell area as placed, with every flop already counted as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set site_width 0.054
set row_height 0.27
if {$level eq "omx_lane"} {
    set core_area [expr {$cell_area / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
} else {
    source flow/omx_outline.tcl
}
set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline from the starting utilization: %.3f x %.3f um" $die_width $die_height]

# The outline was frozen with the RTL, so later cell counts move the
# utilization and leave the outline as it is.
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "frozen outline: %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height \
    [expr {100.0 * ($cell_area + ($level eq "omx" ? $macro_area : 0)) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$level eq "omx"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    source flow/omx_macros.tcl
}

# pins, groups that share a span placed one after the other
set spans {}
foreach group [read_pin_order flow/$level.pins] {
    lassign $group edge name pins
    if {$level eq "omx_lane"} {
        set span [list 0 $die_width]
        if {$edge eq "south"} {
            set split [expr {$die_width * 0.75}]
            set span [expr {$name eq "line" ? [list 0 $split] : [list $split $die_width]}]
        }
    } else {
        set span [dict get $pin_spans $name]
    }
    dict lappend spans [list $edge {*}$span] {*}$pins
}
# The lane's core pins are spread along its north edge, so that its buses
# leave it over most of its width and do not all turn at one corner.
dict for {key pins} $spans {
    lassign $key edge low high
    set pitch [expr {$level eq "omx_lane" && $edge eq "north" ? $north_pin_pitch : $pin_pitch}]
    place_pin_group $edge $pins $low $high $pitch
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set core [ord::get_core_area]
set core_um2 [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set report [open $build/reports/floorplan.txt w]
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_um2}]]"
close $report

save_stage 1_floorplan
