source flow/report_load.tcl

set clocks [dict get {func {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} scan_shift scan_clk scan_capture scan_clk} $mode]
set report [open $build/reports/flat_${mode}_$corner.txt w]
set failed 0

# The worst path of a check, as {slack endpoint}, with the paths limited to
# those that a clock captures when one is named.
proc worst_path {delay args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "unreadable slack '$slack'"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

# The pins of a list that no path reached, counted; the first ten are
# written to the report.
proc unreached {pins reached what} {
    global report
    set missed 0
    foreach pin $pins {
        if {![dict exists $reached [get_full_name $pin]]} {
            if {$missed < 10} {
                puts $report "no $what at [get_full_name $pin]"
            }
            incr missed
        }
    }
    return $missed
}

# The worst path of a check over the paths from or to a list of pins, as
# {slack endpoint}, and the endpoints that any path reached, of at most
# ends endpoints.
proc worst_over {direction pins delay ends} {
    set reached {}
    set worst {}
    foreach path_end [find_timing_paths $direction $pins -path_delay $delay -endpoint_path_count 1 \
        -group_path_count [expr {2 * $ends}]] {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "unreadable slack '$slack'"
        }
        set endpoint [get_full_name [get_property $path_end endpoint]]
        dict set reached $endpoint 1
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    list $worst $reached
}

# worst setup and hold by capturing clock
set worst_of_clocks {}
foreach clock $clocks {
    set figures {}
    foreach {check delay} {setup max hold min} {
        set worst [worst_path $delay -to [get_clocks $clock]]
        if {![llength $worst]} {
            error "$clock captures no path for $check"
        }
        lassign $worst slack endpoint
        dict lappend worst_of_clocks $delay $slack
        set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
        if {$slack < 0} {
            incr failed
        }
        set line [format "flat %s %s %s %s slack %.1f ps %s" $mode $corner $clock $check $slack $verdict]
        puts $line
        puts $report "$line at $endpoint"
    }
}

# Any path that none of these clocks captures is worse than all of them.
foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {![llength $worst]} {
        error "no $check path in the design"
    }
    lassign $worst slack endpoint
    if {$slack < [tcl::mathfunc::min {*}[dict get $worst_of_clocks $delay]]} {
        set line [format "flat %s %s other %s slack %.1f ps FAIL" $mode $corner $check $slack]
        puts $line
        puts $report "$line at $endpoint"
        incr failed
    }
}

# In capture every first synchronizer stage and every deskew FIFO entry
# keeps its hold check, in each lane.
if {$mode eq "scan_capture"} {
    set ends [get_pins -hierarchical {u_status_sync.stage1*/D u_elastic_buffer.u_write_pointer_sync.stage1*/D
        u_elastic_buffer.u_core_handshake.u_peer_sync.stage1*/D u_elastic_buffer.u_read_pointer_sync.stage1*/D
        u_elastic_buffer.u_rx_handshake.u_peer_sync.stage1*/D u_deskew_fifo.*/D u_deskew_fifo.*/ENA}]
    set lanes {}
    foreach pin $ends {
        regexp {^(u_lane\d)/} [get_full_name $pin] -> lane
        dict incr lanes $lane
    }
    if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
        error "crossing ends found only in [dict keys $lanes]"
    }
    set checked {}
    foreach path_end [find_timing_paths -to $ends -path_delay min -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $ends]}]] {
        dict set checked [get_full_name [get_property $path_end endpoint]] 1
    }
    set unchecked [unreached $ends $checked "hold check"]
    set line [format "flat %s %s crossing ends with a hold check: %d of %d %s" $mode $corner \
        [expr {[llength $ends] - $unchecked}] [llength $ends] [expr {$unchecked ? "FAIL" : "ok"}]]
    puts $line
    puts $report $line
    if {$unchecked} {
        incr failed
    }
}

# Every clock gate's enable, at the top and in the lanes. In shift scan_en
# holds every gate open, so an enable there may have no check.
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {![llength $enables]} {
    error "no clock gate in the design"
}
foreach {check delay} {setup max hold min} {
    lassign [worst_over -to $enables $delay [llength $enables]] worst reached
    if {![llength $worst]} {
        if {$mode ne "scan_shift"} {
            error "no clock gate enable has a $check check"
        }
        set line [format "flat %s %s gate enable %s: none of %d enables timed ok" $mode $corner $check [llength $enables]]
        puts $line
        puts $report $line
        continue
    }
    set missed [expr {$mode eq "scan_shift" ? 0 : [unreached $enables $reached "gate enable $check check"]}]
    lassign $worst slack endpoint
    set verdict [expr {$slack < 0 || $missed ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    set line [format "flat %s %s gate enable %s slack %.1f ps, %d of %d enables timed %s" $mode $corner \
        $check $slack [dict size $reached] [llength $enables] $verdict]
    puts $line
    puts $report "$line, worst at $endpoint"
    with_output_to_variable path_text {
        report_checks -path_delay $delay -to [get_pins $endpoint] -format full_clock_expanded -digits 1
    }
    puts $report $path_text
}

# scan_en is timed to every SE pin, clock gates included, under its budget
# in capture (constraints/omx_scan_enable_budget.tcl).
if {$mode eq "scan_capture"} {
    source constraints/omx_scan_enable_budget.tcl
    time_scan_enable
    set enable [get_ports scan_en]
    set se_pins [get_pins -hierarchical */SE]
    if {![llength $se_pins]} {
        error "no SE pin in the design"
    }
    foreach {check delay} {setup max hold min} {
        lassign [worst_over -from $enable $delay [llength $se_pins]] worst reached
        set missed [unreached $se_pins $reached "scan_en $check check"]
        if {![llength $worst]} {
            error "scan_en reaches no endpoint for $check"
        }
        lassign $worst slack endpoint
        set verdict [expr {$slack < 0 || $missed ? "FAIL" : "ok"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        set line [format "flat %s %s scan_en %s slack %.1f ps, %d of %d SE pins timed %s" $mode $corner \
            $check $slack [expr {[llength $se_pins] - $missed}] [llength $se_pins] $verdict]
        puts $line
        puts $report "$line, worst at $endpoint"
    }
}

close $report
if {$failed} {
    puts "flat timing $mode $corner: FAIL ($failed checks)"
    exit 1
}
puts "flat timing $mode $corner: PASS"
