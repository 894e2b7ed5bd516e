# In scan_capture a lane's two trees run on scan_clk from unshared branches,
# and the shortest crossings into the first synchronizer stages miss hold
# under the clock budget. Every bit of a bus gets the same pad, so that the
# bus keeps its spread in func, and the pads are added one stage at a time
# until the worst bit of the bus keeps the margin.
proc worst_hold {pins} {
    set worst ""
    foreach pin $pins {
        foreach path_end [find_timing_paths -to $pin -path_delay min] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no hold check at [get_full_name [lindex $pins 0]] and its bus"
    }
    return $worst
}

set pad_report [open $build/reports/capture_pads.txt w]
foreach {bus pattern} $capture_pad_buses {
    set pins [get_pins -hierarchical $pattern/D]
    if {![llength $pins]} {
        error "capture pads: $pattern matches no pin"
    }
    set stages 0
    set worst [worst_hold $pins]
    set before $worst
    while {$worst < $capture_pad_margin} {
        if {$stages == $capture_pad_stages} {
            error "capture pads: $bus still misses hold by [format %.1f [expr {$capture_pad_margin - $worst}]] ps after $stages stages"
        }
        incr stages
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            set scale [[ord::get_db_block] getDbUnitsPerMicron]
            set pad [insert_buffer -buffer_cell $capture_pad_cell -load_pins $pin \
                -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
                -buffer_name capture_pad_$bus -net_name capture_pad_wire_$bus]
            set_dont_touch $pad
        }
        estimate_parasitics -placement
        set worst [worst_hold $pins]
    }
    set line [format "%s: %d bits, %d pad stages of %s, capture hold %.1f ps before, %.1f ps after" \
        $bus [llength $pins] $stages $capture_pad_cell $before $worst]
    puts $line
    puts $pad_report $line
}
close $pad_report

# The scan outputs' hold in capture counts from the clock's earliest source
# arrival against its latest at the reference register. The sign-off
# timer gives that path no reconvergence credit where this one gives the
# whole source range, so each port is padded on its slack without it.
proc worst_port_hold {port} {
    set worst ""
    foreach path_end [find_timing_paths -to $port -path_delay min] {
        set slack [expr {[get_property $path_end slack] + 1e12 * [sta::PathEnd_crpr $path_end]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no hold check at [get_full_name $port]"
    }
    return $worst
}

set pad_report [open $build/reports/capture_pads.txt a]
foreach name $capture_pad_ports {
    set port [get_ports $name]
    set stages 0
    set worst [worst_port_hold $port]
    set before $worst
    while {$worst < $capture_pad_margin} {
        if {$stages == $capture_pad_stages} {
            error "capture pads: $name still misses hold by [format %.1f [expr {$capture_pad_margin - $worst}]] ps after $stages stages"
        }
        incr stages
        set net [get_nets -of_objects $port]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        unset_dont_touch $driver
        set pad [insert_buffer -buffer_cell $capture_pad_cell -net $net \
            -buffer_name capture_pad_port -net_name capture_pad_wire_port]
        set_dont_touch $driver
        set_dont_touch $pad
        estimate_parasitics -placement
        set worst [worst_port_hold $port]
    }
    set line [format "%s: %d pad stages of %s, capture hold without reconvergence credit %.1f ps before, %.1f ps after" \
        $name $stages $capture_pad_cell $before $worst]
    puts $line
    puts $pad_report $line
}
close $pad_report
