source flow/common.tcl
load_stage 3_scan_swap

# The strip between the lane row and the north band carries the lanes'
# buses west and east to the deskew control. Filled with logic it left no
# horizontal track where the buses turn above a lane's pins, so cells may
# take only part of it. The blockage serves global placement alone, since
# the legalizer would take the tap cells under it for misplaced ones.
if {$level eq "omx"} {
    set lane_top 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "omx_lane"} {
            set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
    set lane_top [expr {double($lane_top) / $dbu}]
    set channel [create_blockage -region [list $core_x0 $lane_top $core_x1 [expr {$lane_top + $lane_channel}]] \
        -max_density $channel_density]

    # Right above a lane's north pins all of its buses turn along the strip,
    # so no cell takes the tracks there. The keep-out stays inside the
    # lanes' tap halo, where the legalizer finds no fixed cell under it.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "omx_lane"} {
            continue
        }
        set top [[$inst getBBox] yMax]
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
            set box [$iterm getBBox]
            if {[$iterm getSigType] ne "SIGNAL" || [$box yMax] != $top} {
                continue
            }
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
        if {$low eq ""} {
            error "no north pin on [$inst getName]"
        }
        create_blockage -region [list [expr {double($low) / $dbu - $pin_keepout}] $lane_top \
            [expr {double($high) / $dbu + $pin_keepout}] [expr {$lane_top + $pin_keepout}]]
    }
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

if {$level eq "omx"} {
    odb::dbBlockage_destroy $channel
}

save_stage 4_global_place
