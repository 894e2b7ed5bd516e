# Lanes in a row along the south edge, above the port buffers, from the west.
set block [ord::get_db_block]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

proc instances_of {master} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        list [$inst getName] $inst
    }]
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

proc below_grid {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# The router reaches a macro's M4 pins cleanly only where an M3 track
# passes through them and no M5 track runs along their outer end. A via on
# such an end comes too close to the corners of the macro's own M4 supply
# bars, which left some hundred spacing violations along a regfile's pins,
# so the macro moves by a site until both hold.
proc pin_tracks_clear {inst} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$tech getDbUnitsPerMicron]
    set vertical [[$block findTrackGrid [$tech findLayer M3]] getGridX]
    set upper [[$block findTrackGrid [$tech findLayer M5]] getGridX]
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set low [$box xMin]
        set high [$box xMax]
        set outer [expr {abs($high - [$macro_box xMax]) < abs($low - [$macro_box xMin]) ? $high : $low}]
        set crossed 0
        foreach track $vertical {
            if {$track >= $low && $track <= $high} {
                set crossed 1
            }
        }
        foreach track $upper {
            if {abs($track - $outer) < 0.008 * $dbu} {
                return 0
            }
        }
        return $crossed
    }
    return 1
}

proc place_on_track {inst x y orientation} {
    for {set step 0} {$step < 8} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {[pin_tracks_clear $inst]} {
            return $x
        }
        set x [expr {$x + 0.054}]
    }
    error "no place for [$inst getName] near $x with its pins on the tracks"
}

set pin_spans {}
set x [expr {$core_x0 + $lane_west_gap}]
set lane_y [on_grid [expr {$core_y0 + $buffer_strip}] 0.54]
foreach lane [instances_of omx_lane] {
    set x [on_grid $x 0.054]
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
    dict set pin_spans [$lane getName] [list $x [expr {$x + $lane_width}]]
    set x [expr {$x + $lane_width + $lane_channel}]
}

# The output column east of lane 3 holds the ODU, core and test pins.
foreach group {output core test} {
    dict set pin_spans $group [list $x $core_x1]
}

# Banks along the north edge as three mirrored pairs, each pair with its pin
# edges facing across a logic channel. The regfiles and the calendar follow
# to the east with their pins towards the builder at the east end.
set banks [instances_of fakeram_256x128]
set small [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_256x32]]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set small_width [expr {double([[[lindex $small 0] getMaster] getWidth]) / $dbu}]
set macro_row [expr {3 * (2 * $bank_width + $bank_channel) + 3 * $macro_gap + [llength $small] * ($small_width + $bank_channel)}]
set x [on_grid [expr {$core_x1 - $builder_width - $macro_row}] 0.054]
set top_edge [expr {$core_y1}]
foreach {left right} $banks {
    set height [expr {double([[$left getMaster] getHeight]) / $dbu}]
    set y [below_grid [expr {$top_edge - $height}] 0.27]
    set x [place_on_track $left $x $y MY]
    set x [expr {$x + $bank_width + $bank_channel}]
    set x [place_on_track $right [on_grid $x 0.054] $y R0]
    set x [expr {$x + $bank_width + $macro_gap}]
}
foreach macro $small {
    set x [on_grid $x 0.054]
    set height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
    set y [below_grid [expr {$top_edge - $height}] 0.27]
    set x [place_on_track $macro $x $y MY]
    set x [expr {$x + $small_width + $bank_channel}]
}

foreach inst [concat [instances_of omx_lane] $banks $small] {
    $inst setPlacementStatus FIRM
}
