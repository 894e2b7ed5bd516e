set ::env(MODE) func
source flow/report_load.tcl

# limits in ps, which hold at the slow corner
set core_skew_limit 100
set core_insertion_limit 595
set rx_skew_limit 80
set rx_insertion_limit 350

set report [open $build/reports/clocks_$corner.txt w]
set failed 0

# Each sink counts with its late arrival, so skew is the spread of the
# derated arrivals and insertion the latest one.
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# {count skew insertion latest earliest} of the sinks against the source pin
proc tree_figures {sinks source} {
    if {![llength $sinks]} {
        error "no sinks behind [get_full_name $source]"
    }
    set start [late_arrival $source]
    set arrivals {}
    foreach pin $sinks {
        lappend arrivals [list [expr {[late_arrival $pin] - $start}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    list [llength $arrivals] [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 0] \
        [lindex $latest 1] [lindex $earliest 1]
}

proc judge {figure limit text} {
    global report failed
    set line [format "%s %.1f ps (limit %d)" $text $figure $limit]
    if {$figure > $limit} {
        append line " FAIL"
        incr failed
    } else {
        append line " ok"
    }
    puts $line
    puts $report $line
}

# No register of these trees takes the falling edge, so rise arrivals are
# the active ones.
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
        error "$clock has registers on its falling edge"
    }
}

# core tree, every register and SRAM clock pin of the top and the lanes
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_clock_pins {}
if {[llength $macros] != 9} {
    error "expected 9 SRAMs, found [llength $macros]"
}
foreach macro $macros {
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        error "core_clk reaches no clock pin of [get_full_name $macro]"
    }
    lappend sinks {*}$clock_pins
    lappend macro_clock_pins {*}$clock_pins
}

# Registers behind a clock gate are sinks of the core tree like the others.
# They are found from each gate's output through the tree's buffers.
proc gated_sinks {pin} {
    set found {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
            lappend found {*}[gated_sinks [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend found $load
        }
    }
    return $found
}
set sink_names {}
foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set top_gates 0
set gated_registers 0
set gated_macro_pins 0
foreach gate $gates {
    if {[string match u_lane* [get_full_name $gate]]} {
        continue
    }
    incr top_gates
    foreach pin [gated_sinks [get_pins -of_objects $gate -filter "direction == output"]] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gated_macro_pins
        } elseif {[dict exists $sink_names [get_full_name $pin]]} {
            incr gated_registers
        } else {
            error "clock gate [get_full_name $gate] drives [get_full_name $pin], which is no sink"
        }
    }
}
if {$gated_macro_pins != [llength $macro_clock_pins]} {
    error "$gated_macro_pins of [llength $macro_clock_pins] SRAM clock pins are behind a clock gate"
}
set line "clock $corner core_clk behind $top_gates top clock gates: $gated_registers register and $gated_macro_pins SRAM clock pins"
puts $line
puts $report $line

# SRAM clock pins, each on its own buffer
foreach pin $macro_clock_pins {
    set line [format "clock %s SRAM pin %s: arrival %.1f ps, slew %.1f ps" $corner [get_full_name $pin] \
        [late_arrival $pin] [get_property $pin slew_max_rise]]
    puts $line
    puts $report $line
}

# Every pin of the top's core tree, its buffers and gates and its register
# and SRAM clock pins, within the clock-path slew limit that the flow aims
# the tree at, at every corner.
set clock_slew_limit 58.5
set tree_pins {}
foreach pattern {BUF* INV* ICG*} {
    foreach cell [get_cells -filter "ref_name =~ $pattern"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend tree_pins $pin
            }
        }
    }
}
foreach pin $sinks {
    if {![string match u_lane* [get_full_name $pin]]} {
        lappend tree_pins $pin
    }
}
if {[llength $tree_pins] < [llength $macro_clock_pins] + $top_gates} {
    error "only [llength $tree_pins] pins found on the core tree"
}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
set line [format "clock %s core_clk slew at %d pins of the top's tree %.1f ps (limit %g) at %s" \
    $corner [llength $tree_pins] $worst_slew $clock_slew_limit $worst_pin]
if {$worst_slew > $clock_slew_limit} {
    append line " FAIL"
    incr failed
} else {
    append line " ok"
}
puts $line
puts $report $line

set groups {}
foreach pin $sinks {
    set group top
    regexp {^(u_lane\d)/} [get_full_name $pin] -> group
    dict lappend groups $group $pin
}
if {[lsort [dict keys $groups]] ne {top u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "core_clk reaches only [dict keys $groups]"
}
lassign [tree_figures $sinks [get_ports core_clk]] count skew insertion latest earliest
judge $skew $core_skew_limit "clock $corner core_clk skew over $count sinks"
judge $insertion $core_insertion_limit "clock $corner core_clk insertion from the port"
puts $report "  latest $latest, earliest $earliest"

# where the core skew comes from, in the report only
dict for {group members} $groups {
    lassign [tree_figures $members [get_ports core_clk]] count skew insertion latest earliest
    puts $report [format "  %s alone: skew %.1f ps, insertion %.1f ps, earliest %s" $group $skew $insertion $earliest]
}

# rx trees, from each lane's pin
foreach lane {0 1 2 3} {
    set sinks [all_registers -clock rx_clk$lane -edge_triggered -clock_pins]
    foreach pin $sinks {
        if {![string match u_lane$lane/* [get_full_name $pin]]} {
            error "rx_clk$lane reaches [get_full_name $pin] outside its lane"
        }
    }
    lassign [tree_figures $sinks [get_pins u_lane$lane/rx_clk]] count skew insertion latest earliest
    judge $skew $rx_skew_limit "clock $corner rx_clk$lane skew over $count sinks"
    judge $insertion $rx_insertion_limit "clock $corner rx_clk$lane insertion from u_lane$lane/rx_clk"
    puts $report "  latest $latest, earliest $earliest"

    # the top's share of the SerDes reference, from its pin to the lane's
    set lane_pin [get_pins u_lane$lane/rx_clk]
    set late [get_property $lane_pin arrival_max_rise]
    set early [get_property $lane_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "rx_clk$lane reaches no arrival at u_lane$lane/rx_clk"
    }
    set line [format "clock %s rx_clk%d from the port to u_lane%d/rx_clk: %.1f ps late, %.1f ps early" \
        $corner $lane $lane $late $early]
    puts $line
    puts $report $line
}

close $report
if {$failed} {
    puts "clock report $corner: FAIL ($failed figures)"
    exit 1
}
puts "clock report $corner: PASS"
