set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source flow/${level}_settings.tcl
file mkdir $build/reports

# Cells of all three flavours at one corner, the slow one unless CORNER
# names another. The macros and the lane block come last, as their views
# carry their own units. From the clock tree on, the stages read the slow
# and the fast corner together, and then time both modes.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view_corners [list $corner]
set corner_libs {}
set clock_tree_built 0

proc read_views {} {
    global level build platform view_corners corner_libs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    if {$level eq "omx"} {
        foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
            read_lef $platform/lef/$macro.lef
        }
        read_lef $::env(LANE_VIEWS_DIR)/$::env(LANE_VIEW).lef
    }
    if {[llength $view_corners] > 1} {
        define_corners {*}$view_corners
    }
    foreach view_corner $view_corners {
        set scene [expr {[llength $view_corners] > 1 ? [list -corner $view_corner] : {}}]
        set files {}
        foreach flavour {RVT LVT SLVT} {
            foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                           AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SEQ_%s_%s_nldm_220123.lib} {
                lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $view_corner]
            }
        }
        if {$level eq "omx"} {
            foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
                lappend files $platform/lib/NLDM/$macro.lib
            }
            lappend files $::env(LANE_VIEWS_DIR)/$::env(LANE_VIEW)_[string tolower $view_corner].lib
        }
        foreach file $files {
            read_liberty {*}$scene $file
        }
        dict set corner_libs $view_corner $files
    }
}

# Every mode is read when both corners are, and each mode gets a scene
# for each corner. Behind the tree every clock is propagated, and the port
# delays count from the mean arrival that the tree gives.
proc read_constraints {} {
    global level platform view_corners corner_libs
    if {[llength $view_corners] > 1} {
        # The shift scenes come before their constraints, which measure the
        # clock arrival in them.
        read_sdc -mode func constraints/${level}_func.sdc
        set_mode scan_shift
        foreach view_corner $view_corners {
            if {[sta::find_scene shift_$view_corner] eq "NULL"} {
                define_scene shift_$view_corner -mode scan_shift -liberty [dict get $corner_libs $view_corner]
            }
        }
        read_sdc -mode scan_shift constraints/${level}_scan_shift.sdc

        # The capture constraints take the lane's clock budget of one corner,
        # so each corner gets a capture mode of its own.
        set modes {func scan_shift}
        foreach view_corner $view_corners {
            set mode scan_capture_$view_corner
            set_mode $mode
            if {[sta::find_scene capture_$view_corner] eq "NULL"} {
                define_scene capture_$view_corner -mode $mode -liberty [dict get $corner_libs $view_corner]
            }
            set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $view_corner]
            read_sdc -mode $mode constraints/${level}_scan_capture.sdc
            lappend modes $mode
        }
        unset ::env(SIGNOFF_ROLE)
        set_mode func
    } else {
        read_sdc constraints/${level}_func.sdc
        set modes {}
    }
    if {$::clock_tree_built} {
        foreach mode $modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        if {[llength $modes]} {
            set_mode func
        } else {
            set_propagated_clock [all_clocks]
        }
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # the kit leaves M8 and M9 without resistance, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::barred_cells
}

# cells that no step of the flow may add or size to
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* ICG*}

# Setup repair from the clock tree on. A level's settings may bar cells
# from it (setup_barred_cells), such as the SLVT cells, whose leakage the
# lane's budget counts; the bar is lifted after the repair.
proc repair_setup {margin} {
    set barred [expr {[info exists ::setup_barred_cells] ? $::setup_barred_cells : {}}]
    if {[llength $barred]} {
        set_dont_use $barred
    }
    repair_timing -setup -setup_margin $margin
    if {[llength $barred]} {
        unset_dont_use $barred
        set_dont_use $::barred_cells
    }
}

# Each SLVT cell of the data paths goes back to its LVT twin where the
# worst path through it keeps this setup slack in ps, in the first scene of
# func; the other modes run at the scan period. Cells of the clock network
# and cells held from the repairs keep theirs.
proc recover_slvt {margin} {
    set db [ord::get_db]
    set recovered 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [regexp {^(FILLER|TAP|DECAP)} $base]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        set clocked 0
        foreach pin $pins {
            if {[llength [get_property $pin clocks]]} {
                set clocked 1
            }
        }
        if {$twin eq "NULL" || $clocked || [$inst isDoNotTouch] || ![llength $pins]} {
            incr kept
            continue
        }
        $inst swapMaster $twin
        set short 0
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $margin} {
                set short 1
            }
        }
        if {$short} {
            $inst swapMaster [$db findMaster $master]
            incr kept
        } else {
            incr recovered
        }
    }
    puts "SLVT cells back to LVT: $recovered, kept: $kept"
}

# Takes out the root buffer between a clock port and the port's buffer, its
# only load, so that the port drives its buffer. A routed port net loses its
# wire, for the router to draw again.
proc remove_root_buffer {name} {
    set block [ord::get_db_block]
    set pin_net [[$block findBTerm $name] getNet]
    set roots {}
    foreach iterm [$pin_net getITerms] {
        lappend roots [$iterm getInst]
    }
    if {[llength $roots] != 1} {
        error "$name drives [llength $roots] cells, not one root buffer"
    }
    set root [lindex $roots 0]
    set root_net [[$root findITerm Y] getNet]
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        error "the root buffer [$root getName] at $name drives more than its port buffer"
    }
    set load [lindex $loads 0]
    set port_buffer [$load getInst]
    set root_name [$root getName]
    $port_buffer setDoNotTouch 0
    $load disconnect
    [$root findITerm A] disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    $load connect $pin_net
    $port_buffer setDoNotTouch 1
    if {[$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
    }
    puts "$name drives [$port_buffer getName] without the root buffer $root_name"
}

proc load_stage {name {timed 1}} {
    global build
    read_views
    read_db $build/$name.odb
    if {$timed} {
        read_constraints
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# Worst setup and hold paths of each group, skew and latency of every
# scene, and the cell area, for the run records.
proc report_stage {name} {
    global build
    set handle [open $build/reports/$name.txt w]
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        with_output_to_variable text {
            report_checks -scenes $scene_name -path_delay min_max -format end -group_path_count 1
            report_clock_skew -scenes $scene_name
            report_clock_latency -scenes $scene_name
        }
        puts $handle "scene $scene_name\n$text"
    }
    with_output_to_variable text {
        report_tns -max
        report_tns -min
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_design_area
    }
    puts $handle $text
    close $handle
}

# {edge group pins} for each group of a pin order file, where name[a:b]
# stands for the bits from a to b in that order.
proc read_pin_order {path} {
    set groups {}
    set edge ""
    set group ""
    set pins {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] in {edge group}} {
            if {[llength $pins]} {
                lappend groups [list $edge $group $pins]
            }
            set pins {}
            if {[lindex $line 0] eq "edge"} {
                set edge [lindex $line 1]
            } else {
                set group [lindex $line 1]
            }
            continue
        }
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $line
        }
    }
    close $handle
    if {[llength $pins]} {
        lappend groups [list $edge $group $pins]
    }
    return $groups
}

# Places the pins of one group on an edge, centred in the span from low to
# high (um along the edge), one pin every pitch, pin_pitch unless given.
proc place_pin_group {edge pins low high {pitch ""}} {
    global pin_layer pin_pitch
    if {$pitch eq ""} {
        set pitch $pin_pitch
    }
    set die [ord::get_die_area]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set count [llength $pins]
    set needed [expr {$count * $pitch}]
    if {$needed > $high - $low} {
        error "$count pins need $needed um on the $edge edge, but only [expr {$high - $low}] um are free"
    }
    set start [expr {($low + $high - $needed) / 2 + $pitch / 2}]
    # pins of the vertical layer sit on its tracks, which start at 0.012 um
    set start [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
    set index 0
    foreach pin $pins {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            south { set location [list $along [expr {$die_y0 + 0.1}]] }
            north { set location [list $along [expr {$die_y1 - 0.1}]] }
        }
        place_pin -pin_name $pin -layer $pin_layer -location $location -pin_size {0.024 0.2}
        incr index
    }
}
