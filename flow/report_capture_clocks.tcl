set ::env(MODE) scan_capture
source flow/report_load.tcl
source constraints/omx_capture_budget.tcl

set role [dict get {SS slow TT typical FF fast} $corner]
set window [dict get $capture_balance $role]
set report [open $build/reports/capture_clocks_$corner.txt w]
set failed 0

proc tell {line} {
    global report
    puts $line
    puts $report $line
}

# register clock pins behind a lane pin
proc sinks_behind {pin} {
    set sinks {}
    foreach end [get_fanout -from $pin -endpoints_only] {
        if {[get_property $end is_register_clock]} {
            lappend sinks $end
        }
    }
    if {![llength $sinks]} {
        error "no register behind [get_full_name $pin]"
    }
    return $sinks
}

proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time]} {
        error "no scan_clk arrival at [get_full_name $pin]"
    }
    return $time
}

# {earliest latest mean} of the derated arrivals, the mean midway between
# each sink's early and late arrival
proc spread {sinks} {
    set early {}
    set late {}
    set middle 0.0
    foreach pin $sinks {
        lappend early [arrival $pin min]
        lappend late [arrival $pin max]
        set middle [expr {$middle + ([lindex $early end] + [lindex $late end]) / 2}]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$middle / [llength $sinks]}]
}

set rooms {}
array set pin_early {}
array set pin_late {}
foreach lane {0 1 2 3} {
    # pins against the lane's clock budget
    foreach {pin budget} [list core_clk $capture_core_pin scan_clk $capture_scan_pin] {
        lassign [dict get $budget $role] earliest latest
        set lane_pin [get_pins u_lane$lane/$pin]
        set early [arrival $lane_pin min]
        set late [arrival $lane_pin max]
        lappend pin_early($pin) $early
        lappend pin_late($pin) $late
        set room [expr {min($early - $earliest, $latest - $late)}]
        lappend rooms $room
        set verdict ok
        if {$early < $earliest || $late > $latest} {
            set verdict FAIL
            incr failed
        }
        tell [format "capture %s u_lane%d/%s: %.1f to %.1f ps, budget %g to %g ps, room %.1f ps %s" \
            $corner $lane $pin $early $late $earliest $latest $room $verdict]
    }

    # the lane's two trees against the balance window
    lassign [spread [sinks_behind [get_pins u_lane$lane/scan_clk]]] rx_early rx_late rx_mean
    lassign [spread [sinks_behind [get_pins u_lane$lane/core_clk]]] core_early core_late core_mean
    set difference [expr {$rx_mean - $core_mean}]
    set verdict ok
    if {abs($difference) > $window} {
        set verdict FAIL
        incr failed
    }
    tell [format "capture %s u_lane%d rx registers %.1f to %.1f ps (mean %.1f), core registers %.1f to %.1f ps (mean %.1f)" \
        $corner $lane $rx_early $rx_late $rx_mean $core_early $core_late $core_mean]
    tell [format "capture %s u_lane%d rx minus core %.1f ps (window %d) %s" $corner $lane $difference $window $verdict]
}

# A lane's two ranges move together, so its room is bound across the lanes:
# the latest scan_clk pin against the earliest core_clk pin, and the reverse.
set smallest [tcl::mathfunc::min {*}$rooms]
set verdict [expr {$smallest < 0 ? "FAIL" : ($smallest < $capture_room ? "short" : "ok")}]
if {$smallest < 0} {
    incr failed
}
tell [format "capture %s smallest room at a lane pin %.1f ps (aim %g) %s" $corner $smallest $capture_room $verdict]
foreach {name later earlier} {"scan_clk after core_clk" scan_clk core_clk "core_clk after scan_clk" core_clk scan_clk} {
    set span [expr {[tcl::mathfunc::max {*}$pin_late($later)] - [tcl::mathfunc::min {*}$pin_early($earlier)]}]
    set limit [dict get [dict get $capture_spans $role] $later]
    set verdict ok
    if {$limit ne "-" && $span > $limit} {
        set verdict FAIL
        incr failed
    }
    tell [format "capture %s span %s over the lanes %.1f ps (at most %s) %s" $corner $name $span $limit $verdict]
}

close $report
if {$failed} {
    puts "capture clock report $corner: FAIL ($failed figures)"
    exit 1
}
puts "capture clock report $corner: PASS"
