# The scan_clk branch to the lanes' scan_clk pins. The tree stage builds in
# func, where scan_clk is held, so this branch is built here as a tree of
# its own: a head buffer, a driver beside each lane pin and a chain of delay
# stages ahead of each driver. Each lane's chain is grown until the lane's rx
# registers take scan_clk in capture with its core registers, at the slow
# and the fast corner, within the balance window.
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
    set sources {}
    foreach pin [get_pins $pattern] {
        set iterm [$block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        $iterm disconnect
        lappend iterms $iterm
        while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [db_net_driver $net]
            if {$driver eq "" || ![is_repeater $driver]} {
                break
            }
            set input [db_input_net $driver]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
        lappend sources [$net getName]
    }
    if {![llength $iterms]} {
        error "scan_clk branch: $pattern matches no pin"
    }
    set sources [lsort -unique $sources]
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
    global scan_branch_head scan_branch_driver scan_branch_delay scan_branch_stages capture_balance
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set corners {SS FF}
    set windows [dict create SS [dict get $capture_balance slow] FF [dict get $capture_balance fast]]
    set insertions [dict create]
    foreach corner $corners {
        dict set insertions $corner [lane_insertion $corner]
    }

    # head buffer at the middle of the lane pins, a driver above each pin
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set lift [expr {round(1.5 * $scale)}]
    set head_x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set head_y [expr {[tcl::mathfunc::max {*}$ys] + 2 * $lift}]
    set head_net [new_clock_net scan_branch_head]
    set head [new_repeater $scan_branch_head scan_branch_head $source $head_net]
    place_near $head $head_x $head_y
    set_dont_touch [list [$head getName]]

    set lanes {}
    foreach iterm $iterms x $xs y $ys {
        set lane [[$iterm getInst] getName]
        set net [new_clock_net scan_branch_$lane]
        set driver [new_repeater $scan_branch_driver scan_branch_driver_$lane $head_net $net]
        $iterm connect $net
        place_near $driver $x [expr {$y + $lift}]
        set_dont_touch [list [$driver getName]]
        dict set lanes $lane [list $driver $x [expr {$y + $lift}] 0]
    }
    estimate_parasitics -placement

    # grow each lane's chain while that brings it nearer its target
    set stage_delay {SS 16.0 FF 10.0}
    set last [dict create]
    set report [open $::build/reports/scan_clock_branch.txt w]
    for {set round 0} {$round <= $scan_branch_stages} {incr round} {
        set grown 0
        dict for {lane entry} $lanes {
            lassign $entry driver x y stages
            set error 0.0
            set error_after 0.0
            set line "round $round $lane stages $stages"
            foreach corner $corners {
                set scene capture_$corner
                set core [mid_arrival [get_pins $lane/core_clk] $scene]
                set scan [mid_arrival [get_pins $lane/scan_clk] $scene]
                set target [expr {$core + [dict get $insertions $corner core_clk] - [dict get $insertions $corner scan_clk]}]
                set short [expr {$target - $scan}]

                # the last stage of this lane shows what one stage gives
                if {[dict exists $last $lane $corner] && [dict get $last $lane $corner] - $short > 1.0} {
                    dict set stage_delay $corner [expr {[dict get $last $lane $corner] - $short}]
                }
                dict set last $lane $corner $short
                set window [dict get $windows $corner]
                set error [expr {max($error, abs($short) / $window)}]
                set error_after [expr {max($error_after, abs($short - [dict get $stage_delay $corner]) / $window)}]
                append line [format " %s target %.1f arrival %.1f short %.1f" $corner $target $scan $short]
            }
            puts $line
            puts $report $line
            if {$error_after < $error && $stages < $scan_branch_stages} {
                set stage [insert_buffer -buffer_cell $scan_branch_delay \
                    -load_pins [get_pins [$driver getName]/A] \
                    -location [list [expr {double($x - ($stages + 1) * $lift) / $scale}] [expr {double($y) / $scale}]] \
                    -buffer_name scan_branch_stage_$lane -net_name scan_branch_stage_$lane]
                set_dont_touch $stage
                dict set lanes $lane [list $driver $x $y [expr {$stages + 1}]]
                incr grown
            }
        }
        if {!$grown} {
            break
        }
        estimate_parasitics -placement
    }
    close $report
    foreach net [$block getNets] {
        if {[string match scan_branch_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
}
