source flow/common.tcl
set view_corners {SS FF}
load_stage 6_place

set block [ord::get_db_block]

# The driver of a clock net, or an empty string for a port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net at the head of the chain of buffers and inverters that drives net.
proc tree_root {net} {
    while {[set driver [net_driver $net]] ne ""} {
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

# The builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers around them, so their clock pins are taken off before
# the tree is built and joined to the nearest register leaf after it.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "omx_lane"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
            lappend sram_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins held off the tree: [llength $sram_pins]"

# the lanes' scan_clk pins get a branch of their own once the tree stands
if {[info exists scan_branch_pins]} {
    source flow/scan_clock_branch.tcl
    lassign [take_off_branch_pins $scan_branch_pins] scan_branch_source scan_branch_iterms
}

if {[info exists clock_path_slew_limit]} {
    set_max_transition -clock_path $clock_path_slew_limit [all_clocks]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# The builder puts its root buffer between a clock pin and the pin's port
# buffer, its only load. Where the level's settings name the pin
# (unbuffered_clock_pins), that root buffer is taken out and the pin drives
# its port buffer again.
if {[info exists unbuffered_clock_pins]} {
    foreach name $unbuffered_clock_pins {
        remove_root_buffer $name
    }
}

# leaves: nets of tree buffers that drive register clock pins directly
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        dict set leaves [$net getName] [list $net $driver]
    }
}

# Each SRAM clock pin gets a buffer of its own beside the macro, a twin of
# the nearest register leaf's buffer on the same feed, so that the macro is
# clocked with the registers around it and loads no leaf of theirs.
set index 0
set sram_buffers {}
foreach entry $sram_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net driver
        if {[[tree_root $net] getName] ne [$root getName]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set feed ""
    foreach leaf_pin [$best getITerms] {
        if {[$leaf_pin isInputSignal]} {
            set feed [$leaf_pin getNet]
        }
    }

    set name sram_clock_buffer_$index
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $iterm connect $net

    # just outside the macro's pin edge, legalized below
    set macro_box [[$iterm getInst] getBBox]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - 2 * $step}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $step}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, fed as [$best getName]"
    lappend sram_buffers [list $name [$best getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr index
}
detailed_placement

# port budgets and repair against the built tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A twin of a register leaf's buffer drives the macro's clock pin, whose
# load is many times a register's, so the macro would be clocked well after
# the registers on its twin's leaf, and would set the tree's latest arrival.
# Each twin takes the buffer of the tree's list that brings the macro's
# arrival nearest the mean arrival of those registers.
proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}
foreach entry $sram_buffers {
    lassign $entry name leaf macro_pin
    set leaf_net [get_nets -of_objects [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]]
    set registers {}
    foreach pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        error "leaf $leaf of $name clocks no register"
    }
    set target [mean_late_arrival $registers]
    set best ""
    foreach master $clock_buffers {
        replace_cell [get_cells $name] $master
        estimate_parasitics -placement
        set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
        set distance [expr {abs($arrival - $target)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $master
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    replace_cell [get_cells $name] $best
    puts [format "%s: %s, macro clock at %.1f ps against its registers' mean %.1f ps" \
        $name $best $best_arrival $target]
}
estimate_parasitics -placement

# The builder gives each lane's core_clk pin a leaf of its own, but counts
# the lane's registers behind it from the view, and in one build left them
# 30 ps after the top's at SS. Each such leaf takes the feed, its own or
# the one a buffer further up, and the cell that bring the lane's mean
# register arrival nearest the mean arrival of the top's registers. The
# lane's insertion is a mean midway between early and late, so it takes the
# late derate here. The cells are the larger ones of the tree, since a weak
# leaf's slow edge at the pin lengthens the lane's insertion.
if {[info exists lane_clock_pins]} {
    set top_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend top_registers [sta::find_pin [$inst getName]/CLK]
        }
    }
    set lane_core_insertion [expr {[dict get [lane_insertion SS] core_clk] * $clock_late_derate}]
    foreach pin_name [lsort [lmap pin [get_pins $lane_clock_pins] {get_full_name $pin}]] {
        set pin [get_pins $pin_name]
        set leaf [net_driver [[$block findITerm $pin_name] getNet]]
        set leaf_input ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                set leaf_input $iterm
            }
        }
        set feeds [list [$leaf_input getNet]]
        set parent [net_driver [$leaf_input getNet]]
        if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
            foreach iterm [$parent getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend feeds [$iterm getNet]
                }
            }
        }
        set best ""
        foreach feed $feeds {
            $leaf_input disconnect
            $leaf_input connect $feed
            foreach master $lane_clock_leaf_buffers {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set lane [expr {[get_property $pin arrival_max_rise] + $lane_core_insertion}]
                set offset [expr {$lane - [mean_late_arrival $top_registers]}]
                if {$best eq "" || abs($offset) < abs($best_offset)} {
                    set best [list $feed $master]
                    set best_offset $offset
                }
            }
        }
        lassign $best feed master
        $leaf_input disconnect
        $leaf_input connect $feed
        $leaf swapMaster [[ord::get_db] findMaster $master]
        puts [format "%s: %s on %s, lane registers %+.1f ps from the top's mean" \
            $pin_name $master [$feed getName] $best_offset]
    }
    estimate_parasitics -placement
}

if {[info exists scan_branch_pins]} {
    build_scan_branch $scan_branch_source $scan_branch_iterms
}
if {[info exists capture_pad_buses]} {
    source flow/capture_pads.tcl
}
repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock_tree

save_stage 7_clock_tree
