# The scan_clk branch to the lanes' scan_clk pins. The tree stage builds in
# func, where scan_clk is held, so this branch is built here as a tree of
# its own: a head buffer, a driver beside each lane pin and a chain of delay
# stages ahead of each driver. Each lane's chain is grown until the lane's rx
# registers take scan_clk in capture with its core registers, at the slow
# and the fast corner, within the balance window. Placed wires read slower
# than routed ones, so the chains are tuned again on the global routes and,
# where a lane is still off, in the ECO round on the extracted wires.
source constraints/omx_capture_budget.tcl

proc db_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc db_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Takes the lane pins off their nets before the tree is built, removes the
# repeaters that fed only them, and returns the net that remains, which
# must carry scan_clk without inversion.
proc take_off_branch_pins {pattern} {
    set block [ord::get_db_block]
    set iterms {}
    set old_nets {}
    foreach pin [get_pins $pattern] {
        set iterm [$block findITerm [get_full_name $pin]]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        lappend iterms $iterm
    }
    set sources {}
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [db_net_driver $net]
            if {$driver eq "" || ![is_repeater $driver]} {
                break
            }
            set input [db_input_net $driver]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
        if {$net ne "NULL"} {
            lappend sources [$net getName]
        }
    }
    set sources [lsort -unique [lmap name $sources {
        expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
    }]]
    if {![llength $iterms]} {
        error "scan_clk branch: $pattern matches no pin"
    }
    if {[llength $sources] != 1} {
        error "scan_clk branch: the lane pins hang on several nets: $sources"
    }
    set source [$block findNet [lindex $sources 0]]
    set inversions 0
    set net $source
    while {[set driver [db_net_driver $net]] ne ""} {
        if {![is_repeater $driver]} {
            error "scan_clk branch: [$source getName] is driven through [$driver getName]"
        }
        incr inversions [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]
        set net [db_input_net $driver]
    }
    if {$inversions % 2} {
        error "scan_clk branch: [$source getName] carries scan_clk inverted"
    }
    puts "scan_clk branch: [llength $iterms] lane pins taken off, source net [$source getName]"
    list $source $iterms
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_repeater {master name input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# {early late} of the rising scan_clk at a pin in one scene
proc pin_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(scan_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no scan_clk arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc mid_arrival {pin scene} {
    lassign [pin_arrival $pin $scene] early late
    expr {($early + $late) / 2}
}

# lane's mean capture arrival at each tree's registers from its pins
proc lane_insertion {corner} {
    set handle [open $::env(LANE_VIEWS_DIR)/$::env(LANE_VIEW)_capture_[string tolower $corner].insertion]
    set figures [read $handle]
    close $handle
    if {[llength $figures] != 4 || [lsort [dict keys $figures]] ne {core_clk scan_clk}} {
        error "unreadable lane insertion: $figures"
    }
    return $figures
}

proc build_scan_branch {source iterms} {
    global scan_branch_head scan_branch_driver scan_branch_stages
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]

    # The head buffer stands beside the source's driver, so that the source
    # net, which also feeds the root mux, keeps a short wire. A driver
    # stands above each lane pin. No net takes the name of an instance,
    # since parasitics name a net's nodes as NET:N, which a reader takes for
    # the pin N of an instance of that name.
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set lift [expr {round(1.5 * $scale)}]
    set source_driver [db_net_driver $source]
    if {$source_driver eq ""} {
        error "scan_clk branch: [$source getName] has no driving cell"
    }
    lassign [$source_driver getLocation] head_x head_y
    set head_net [new_clock_net scan_branch_head_clock]
    set head [new_repeater $scan_branch_head scan_branch_head $source $head_net]
    place_near $head $head_x $head_y

    foreach iterm $iterms x $xs y $ys {
        set lane [[$iterm getInst] getName]
        set net [new_clock_net scan_branch_lane_$lane]
        set driver [new_repeater $scan_branch_driver scan_branch_driver_$lane $head_net $net]
        $iterm connect $net
        place_near $driver $x [expr {$y + $lift}]
    }
    estimate_parasitics -placement
    tune_scan_branch placement clock_tree $scan_branch_stages
}

# {lane {driver stages}} of the built branch, the stages listed from the
# driver back towards the head
proc branch_lanes {} {
    set lanes {}
    foreach pin [get_pins $::scan_branch_pins] {
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        set driver [db_net_driver [$iterm getNet]]
        if {$driver eq "" || ![string match scan_branch_driver_* [$driver getName]]} {
            error "scan_clk branch: [get_full_name $pin] has no branch driver"
        }
        set stages {}
        set stage [db_net_driver [db_input_net $driver]]
        while {$stage ne "" && [string match scan_branch_stage_* [$stage getName]]} {
            lappend stages $stage
            set stage [db_net_driver [db_input_net $stage]]
        }
        dict set lanes [[$iterm getInst] getName] [list $driver $stages]
    }
    return $lanes
}

proc protect_branch {protect} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[string match scan_branch_* [$net getName]]} {
            $net setSigType CLOCK
            if {$protect} {
                set_dont_touch [get_nets [$net getName]]
            } else {
                unset_dont_touch [get_nets [$net getName]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match scan_branch_* [$inst getName]]} {
            if {$protect} {
                set_dont_touch [get_cells [$inst getName]]
            } else {
                unset_dont_touch [get_cells [$inst getName]]
            }
        }
    }
}

# {SS short FF short}: how much later each corner wants the lane's pin
proc branch_shortfall {lane} {
    global capture_insertions
    set found {}
    foreach corner {SS FF} {
        set core [mid_arrival [get_pins $lane/core_clk] capture_$corner]
        set scan [mid_arrival [get_pins $lane/scan_clk] capture_$corner]
        set target [expr {$core + [dict get $capture_insertions $corner core_clk] \
            - [dict get $capture_insertions $corner scan_clk]}]
        dict set found $corner [expr {$target - $scan}]
    }
    return $found
}

# the larger of the corners' shortfalls, each against its balance window
proc branch_error {shortfall {change {SS 0 FF 0}}} {
    global capture_balance
    set error 0.0
    foreach {corner role} {SS slow FF fast} {
        set left [expr {[dict get $shortfall $corner] - [dict get $change $corner]}]
        set error [expr {max($error, abs($left) / [dict get $capture_balance $role])}]
    }
    return $error
}

proc scan_branch_off {{limit 0.5}} {
    lane_capture_insertions
    dict for {lane entry} [branch_lanes] {
        if {[branch_error [branch_shortfall $lane]] > $limit} {
            return 1
        }
    }
    return 0
}

proc lane_capture_insertions {} {
    global capture_insertions
    set capture_insertions [dict create SS [lane_insertion SS] FF [lane_insertion FF]]
}

# Each lane's driver takes the size that brings the lane nearest its
# balance at SS and FF. A resize keeps the wires, so it is timed exactly on
# the extracted ones, and its steps are finer than a stage's (about 15 ps at
# SS and 7 ps at FF). In one build a lane's pin wanted to come 4 ps earlier
# at SS and 10.5 ps earlier at FF, and the stage taken off moved it 19.9 ps
# at SS, which left it 15.9 ps early there.
proc size_branch_drivers {} {
    lane_capture_insertions
    protect_branch 0
    set report [open $::build/reports/scan_clock_branch_drivers.txt w]
    dict for {lane entry} [branch_lanes] {
        lassign $entry driver stages
        set best ""
        foreach master $::scan_branch_drivers {
            $driver swapMaster [[ord::get_db] findMaster $master]
            set error [branch_error [branch_shortfall $lane]]
            if {$best eq "" || $error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best]
        set shortfall [branch_shortfall $lane]
        set line [format "driver %s %s short SS %.1f FF %.1f" $lane $best [dict get $shortfall SS] \
            [dict get $shortfall FF]]
        puts $line
        puts $report $line
    }
    close $report
    protect_branch 1
}

# Each round adds a stage to a lane, or takes its last one out, where that
# brings the lane nearer its target, and estimates the wires again unless
# estimate is empty. The delay of one stage is taken from the last change.
# A lane whose error is at or under keep is left as it is.
proc tune_scan_branch {estimate name rounds {keep 0.0}} {
    global scan_branch_delay scan_branch_stage_delay scan_branch_stages
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set step [expr {round(1.5 * $scale)}]
    lane_capture_insertions
    protect_branch 0
    set stage_delay $scan_branch_stage_delay
    set last {}
    set report [open $::build/reports/scan_clock_branch_$name.txt w]
    for {set round 0} {$round <= $rounds} {incr round} {
        set changed 0
        dict for {lane entry} [branch_lanes] {
            lassign $entry driver stages
            set shortfall [branch_shortfall $lane]
            if {[dict exists $last $lane]} {
                lassign [dict get $last $lane] before sign
                foreach corner {SS FF} {
                    set gain [expr {$sign * ([dict get $before $corner] - [dict get $shortfall $corner])}]
                    if {$gain > 1.0} {
                        dict set stage_delay $corner $gain
                    }
                }
                dict unset last $lane
            }
            set line [format "%s round %d %s stages %d short SS %.1f FF %.1f" $name $round $lane \
                [llength $stages] [dict get $shortfall SS] [dict get $shortfall FF]]
            puts $line
            puts $report $line
            if {$round == $rounds} {
                continue
            }
            set now [branch_error $shortfall]
            if {$now <= $keep} {
                continue
            }
            set added [branch_error $shortfall $stage_delay]
            set removed [branch_error $shortfall [dict map {corner delay} $stage_delay {expr {-$delay}}]]
            if {$added < $now && $added <= $removed && [llength $stages] < $scan_branch_stages} {
                lassign [$driver getLocation] x y
                insert_buffer -buffer_cell $scan_branch_delay -load_pins [get_pins [$driver getName]/A] \
                    -location [list [expr {double($x - ([llength $stages] + 1) * $step) / $scale}] \
                    [expr {double($y) / $scale}]] \
                    -buffer_name scan_branch_stage_$lane -net_name scan_branch_wire_$lane
                dict set last $lane [list $shortfall 1]
                incr changed
            } elseif {$removed < $now && [llength $stages]} {
                set stage [lindex $stages 0]
                set input [db_input_net $stage]
                set output [db_input_net $driver]
                set pin [$driver findITerm A]
                $pin disconnect
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output
                $pin connect $input
                dict set last $lane [list $shortfall -1]
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        if {$estimate ne ""} {
            estimate_parasitics -$estimate
        } else {
            break
        }
    }
    close $report
    protect_branch 1
}
