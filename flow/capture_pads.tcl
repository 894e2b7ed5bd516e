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

# Adds a pad stage ahead of every pin of pad_pins until the worst hold at
# the first-stage pins keeps the margin, and returns {stages before after}.
proc pad_bus {bus pins pad_pins margin} {
    global capture_pad_cell capture_pad_stages scale
    set stages 0
    set worst [worst_hold $pins]
    set before $worst
    while {$worst < $margin} {
        if {$stages == $capture_pad_stages} {
            error "capture pads: $bus still misses hold by [format %.1f [expr {$margin - $worst}]] ps after $stages stages"
        }
        incr stages
        foreach pin $pad_pins {
            set cell [get_cells -of_objects $pin]
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            set pad [insert_buffer -buffer_cell $capture_pad_cell -load_pins $pin \
                -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
                -buffer_name capture_pad_$bus -net_name capture_pad_wire_$bus]
            set_dont_touch $pad
        }
        estimate_parasitics -placement
        set worst [worst_hold $pins]
    }
    list $stages $before $worst
}

set pad_report [open $build/reports/capture_pads.txt w]
set scale [[ord::get_db_block] getDbUnitsPerMicron]

# The Gray pointers' buses have a spread limit in func, and every pad in
# their path would count there twice, derated early and late. Their pads
# sit on a test-mode path instead: each bit's first stage takes D from an
# AND-OR-invert cell fed by the Gray register's QN, straight while
# test_mode is 0 and through the pads while it is 1. The select is static
# in every mode, so the cell cannot glitch. The bits then differ only by
# their registers' loads: every register of the bus takes the same strong
# cell, and the cells and wires of the functional path are held from the
# repairs that follow. Every bit gets the same pads. The clock tree stage,
# which sources this file, gives net_driver.
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
if {[info exists capture_bypass_buses] && [llength $capture_bypass_buses]} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set select [[$block findBTerm test_mode] getNet]
    set select_n [odb::dbNet_create $block capture_select_n]
    set inverter [odb::dbInst_create $block [$db findMaster $capture_select_cell] capture_select_inverter]
    [$inverter findITerm A] connect $select
    [$inverter findITerm Y] connect $select_n
    set inverter_placed 0
    set held_registers {}
    foreach {bus pattern} $capture_bypass_buses {
        set pins [get_pins -hierarchical $pattern/D]
        if {![llength $pins]} {
            error "capture pads: $pattern matches no pin"
        }
        set pad_pins {}
        set bit_nets {}
        set index 0
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            set flop [sta::sta_to_db_inst $cell]
            set d [$flop findITerm D]

            # the bit comes to D by an inverter from the Gray register's QN
            set old_net [$d getNet]
            set old_inverter [net_driver $old_net]
            if {$old_inverter eq "" || ![string match INV* [[$old_inverter getMaster] getName]]} {
                error "capture pads: [get_full_name $pin] is not driven by an inverter"
            }
            set bit [[$old_inverter findITerm A] getNet]
            set register [net_driver $bit]
            if {$register eq "" || ![regexp {^SDF} [[$register getMaster] getName]]} {
                error "capture pads: the inverter into [get_full_name $pin] is not fed by a scan register"
            }

            set name capture_bypass_${bus}_$index
            set mux [odb::dbInst_create $block [$db findMaster $capture_bypass_cell] $name]
            set out [odb::dbNet_create $block capture_bypass_wire_${bus}_$index]
            $d disconnect
            $d connect $out
            [$mux findITerm A1] connect $bit
            [$mux findITerm A2] connect $select_n
            [$mux findITerm B1] connect $bit
            [$mux findITerm B2] connect $select
            [$mux findITerm Y] connect $out
            if {![input_count $old_net]} {
                odb::dbInst_destroy $old_inverter
                odb::dbNet_destroy $old_net
            }
            replace_cell [get_cells [$register getName]] $capture_bypass_register
            lappend held_registers [$register getName]

            # The bit's net is held from later repairs, so a scan input on it
            # gets a buffer and a net of its own, which the shift path's
            # hold repairs may pad.
            foreach load [get_pins -of_objects [get_nets [$bit getName]] -filter "direction == input"] {
                if {[get_property $load name] eq "SI"} {
                    insert_buffer -buffer_cell $capture_pad_cell -load_pins $load \
                        -buffer_name capture_scan_split -net_name capture_scan_split_wire
                }
            }

            lassign [$flop getLocation] x y
            $mux setLocation $x $y
            $mux setPlacementStatus PLACED
            if {!$inverter_placed} {
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
                set inverter_placed 1
            }
            set_dont_touch [get_nets [$out getName]]
            lappend pad_pins [get_pins $name/B1]
            lappend bit_nets [$bit getName]
            incr index
        }
        estimate_parasitics -placement
        lassign [pad_bus $bus $pins $pad_pins $capture_bypass_margin] stages before worst
        foreach net $bit_nets {
            set_dont_touch [get_nets $net]
        }
        foreach pin $pad_pins {
            set_dont_touch [get_cells -of_objects $pin]
        }
        set line [format "%s: %d bits, %d pad stages of %s on the test-mode path of %s, capture hold %.1f ps before, %.1f ps after" \
            $bus [llength $pins] $stages $capture_pad_cell $capture_bypass_cell $before $worst]
        puts $line
        puts $pad_report $line
    }
    set_dont_touch [get_cells capture_select_inverter]
    foreach register $held_registers {
        set_dont_touch [get_cells $register]
    }
}

foreach {bus pattern} $capture_pad_buses {
    set pins [get_pins -hierarchical $pattern/D]
    if {![llength $pins]} {
        error "capture pads: $pattern matches no pin"
    }
    lassign [pad_bus $bus $pins $pins $capture_pad_margin] stages before worst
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
