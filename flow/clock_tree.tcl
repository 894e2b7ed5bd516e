source flow/common.tcl
set view_corners {SS FF}
load_stage 6_place

set block [ord::get_db_block]

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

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

# Each SRAM clock pin is driven by its wrapper's clock gate. The builder
# would give the SRAMs a tree of their own, clocked well ahead of the
# registers around them, so the pins and their gates are taken off before
# the tree is built and joined to the tree beside a register leaf after it.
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
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
            continue
        }
        set gate [net_driver $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "clock gate [$gate getName] drives more than [$inst getName]"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_pins [list $iterm $net $gate [$gate_clock getNet]]
        $iterm disconnect
        $gate_clock disconnect
    }
}
puts "SRAM clock pins and their gates held off the tree: [llength $sram_pins]"

# the lanes' scan_clk pins get a branch of their own once the tree stands
if {[info exists scan_branch_pins]} {
    source flow/scan_clock_branch.tcl
    lassign [take_off_branch_pins $scan_branch_pins] scan_branch_source scan_branch_iterms
}

if {[info exists clock_path_slew_limit]} {
    set_max_transition -clock_path $clock_path_slew_limit [all_clocks]
}

# The builder sizes the register-group gates and their copies within the
# kit's gate cells, and balances them against the free leaves. The bar on
# gate cells is lifted for the builder alone, so no later repair moves them.
if {[info exists gate_cells]} {
    unset_dont_use $gate_cells
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_dont_use $barred_cells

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
# the nearest register leaf's buffer, driven by the macro's clock gate. The
# gate stands next to the buffer, so that the buffer alone drives the
# macro's 25 fF pin with a clock tree edge.

set index 0
set sram_buffers {}
foreach entry $sram_pins {
    lassign $entry iterm gated_net gate root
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

    # feeds of the gate: the nets from the leaf's input up to the root
    set feeds {}
    set stage $best
    while {1} {
        set feed ""
        foreach stage_pin [$stage getITerms] {
            if {[$stage_pin isInputSignal]} {
                set feed [$stage_pin getNet]
            }
        }
        lappend feeds $feed
        set stage [net_driver $feed]
        if {$stage eq "" || ![string match BUF* [[$stage getMaster] getName]]} {
            break
        }
    }

    set name sram_clock_buffer_$index
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $gated_net
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    $iterm connect $net
    [$gate findITerm CLK] connect [lindex $feeds 0]

    # just outside the macro's pin edge, the gate one buffer further out,
    # legalized below
    set macro_box [[$iterm getInst] getBBox]
    set step [expr {2 * [$block getDbUnitsPerMicron]}]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - 2 * $step}]
        set gate_x [expr {$buffer_x - 2 * $step}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $step}]
        set gate_x [expr {$buffer_x + 2 * $step}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    set macro_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts "$macro_pin on $name and [$gate getName], beside [$best getName]"
    lappend sram_buffers [list $name [$best getName] $macro_pin [$gate getName] $feeds]
    incr index
}
detailed_placement

# port budgets and repair against the built tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

if {[info exists leaf_balance_reach]} {
    source flow/leaf_balance.tcl
}
set top_registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend top_registers [sta::find_pin [$inst getName]/CLK]
    }
}

# A macro's clock pin loads its buffer many times more than a register's,
# and its gate adds a stage, so the macro would be clocked well after the
# registers of its leaf and would set the tree's latest arrival. Each gate
# takes the feed, from the leaf's own up towards the root, and each buffer
# the cell of the tree's list, that bring the macro's arrival nearest the
# mean arrival of all the level's registers. Matched to its own leaf's
# registers instead, a regfile pin set the top's insertion in release 1.2.
proc macro_arrival {gate feed buffer master macro_pin} {
    set gate_clock [[ord::get_db_block] findITerm $gate/CLK]
    $gate_clock disconnect
    $gate_clock connect $feed
    replace_cell [get_cells $buffer] $master
    estimate_parasitics -placement
    get_property [get_pins $macro_pin] arrival_max_rise
}

# the {feed master arrival} of the choices that comes nearest the target
proc nearest_choice {gate buffer macro_pin target choices} {
    set best ""
    foreach choice $choices {
        lassign $choice feed master
        set arrival [macro_arrival $gate $feed $buffer $master $macro_pin]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
            set best [list $feed $master $arrival]
        }
    }
    return $best
}

# A feed takes only gates within sram_feed_span of each other. In one
# build five bank gates over 110 um on one feed came over the clock-path
# slew limit after routing, and the buffer that the ECO round put before
# them clocked the banks 50 ps late, past the skew limit.
proc group_feeds {gate feeds taken} {
    set block [ord::get_db_block]
    lassign [[$block findInst $gate] getLocation] x y
    set span [expr {$::sram_feed_span * [$block getDbUnitsPerMicron]}]
    set allowed {}
    foreach feed $feeds {
        set near 1
        foreach other [expr {[dict exists $taken [$feed getName]] ? [dict get $taken [$feed getName]] : {}}] {
            lassign $other other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) > $span} {
                set near 0
            }
        }
        if {$near} {
            lappend allowed $feed
        }
    }
    return [expr {[llength $allowed] ? $allowed : [lrange $feeds 0 0]}]
}

# The gates whose feeds can reach the target fewest times choose first, so
# that a gate with other good feeds never takes the one that a later gate
# needs. In one build two bank gates took the regfiles' feed for a gain of
# 6 ps, and the span then left the regfile gates feeds 52 ps late or 59 ps
# early.
proc feed_order {} {
    set counted {}
    foreach entry $::sram_buffers {
        lassign $entry name leaf macro_pin gate feeds
        set weakest [lindex $::sram_clock_buffers 0]
        set strongest [lindex $::sram_clock_buffers end]
        set block [ord::get_db_block]
        set start_feed [[$block findITerm $gate/CLK] getNet]
        set start_master [[[$block findInst $name] getMaster] getName]
        set target [mean_late_arrival $::top_registers]
        set reach 0
        foreach feed $feeds {
            set early [macro_arrival $gate $feed $name $strongest $macro_pin]
            set late [macro_arrival $gate $feed $name $weakest $macro_pin]
            if {$target > $early - $::sram_feed_window && $target < $late + $::sram_feed_window} {
                incr reach
            }
        }

        # back where it stood, so that the next gate is judged on the same tree
        macro_arrival $gate $start_feed $name $start_master $macro_pin
        lappend counted [list $reach $entry]
    }
    return [lmap item [lsort -integer -index 0 $counted] {lindex $item 1}]
}

proc choose_sram_feeds {} {
    set taken {}
    foreach entry [feed_order] {
        lassign $entry name leaf macro_pin gate feeds
        set target [mean_late_arrival $::top_registers]
        set feeds [group_feeds $gate $feeds $taken]

        # the feed first, with the weakest of the cells, then the cell on that feed
        set weakest [lindex $::sram_clock_buffers 0]
        set feed [lindex [nearest_choice $gate $name $macro_pin $target [lmap feed $feeds {list $feed $weakest}]] 0]
        lassign [nearest_choice $gate $name $macro_pin $target [lmap master $::sram_clock_buffers {list $feed $master}]] \
            feed master arrival
        macro_arrival $gate $feed $name $master $macro_pin
        dict lappend taken [$feed getName] [[[ord::get_db_block] findInst $gate] getLocation]
        puts [format "%s: %s behind %s on %s, macro clock at %.1f ps against the registers' mean %.1f ps" \
            $name $master $gate [$feed getName] $arrival $target]
    }
    estimate_parasitics -placement
}
choose_sram_feeds

# A gate joined high on the tree adds its clock pin and a long wire to its
# feed: in a trial six of them on one BUFx8 net put the 955 registers
# behind it 31.5 ps after the others. The driver of each feed that took a
# gate steps up through the tree's cells while the registers behind it come
# later than the mean of all registers by more than sram_feed_tolerance.
proc registers_behind {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend pins [sta::find_pin [$load getName]/CLK]
        } elseif {[regexp {^(BUF|ICG)} $master] && [$load findITerm Y] ne "NULL"} {
            lappend pins {*}[registers_behind $load]
        } elseif {[string match ICG* $master]} {
            foreach gated [[[$load findITerm GCLK] getNet] getITerms] {
                if {[$gated isInputSignal] && [string match SDFH* [[[$gated getInst] getMaster] getName]]} {
                    lappend pins [sta::find_pin [[$gated getInst] getName]/CLK]
                }
            }
        }
    }
    return $pins
}
# Each pass moves the feeds' drivers, and so the macros on them; the macros
# are then chosen again, and the drivers checked once more.
proc step_feed_drivers {} {
    set block [ord::get_db_block]
    set feed_drivers {}
    set stepped_drivers 0
    foreach entry $::sram_buffers {
        set gate [$block findInst [lindex $entry 3]]
        set driver [net_driver [[$gate findITerm CLK] getNet]]
        if {$driver ne "" && [string match clkbuf* [$driver getName]] && [$driver getName] ni $feed_drivers} {
            lappend feed_drivers [$driver getName]
        }
    }
    foreach name $feed_drivers {
        set driver [$block findInst $name]
        set registers [registers_behind $driver]
        if {![llength $registers]} {
            continue
        }
        set steps {}
        while {$driver ne ""} {
            set offset [expr {[mean_late_arrival $registers] - [mean_late_arrival $::top_registers]}]
            set at [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
            if {$offset <= $::sram_feed_tolerance || $at < 0} {
                break
            }
            set stepped 0
            if {$at < [llength $::clock_buffers] - 1} {
                $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers [expr {$at + 1}]]]
                estimate_parasitics -placement
                if {[mean_late_arrival $registers] - [mean_late_arrival $::top_registers] < $offset} {
                    set stepped 1
                    incr stepped_drivers
                    lappend steps "[$driver getName] [lindex $::clock_buffers [expr {$at + 1}]]"
                } else {
                    $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_buffers $at]]
                    estimate_parasitics -placement
                }
            }
            # at its strongest, the driver's own feed is stepped up next if it
            # drives nothing else
            if {!$stepped} {
                set parent [net_driver [[$driver findITerm A] getNet]]
                set driver ""
                if {$parent ne "" && [string match clkbuf* [$parent getName]]
                    && [llength [[[$parent findITerm Y] getNet] getITerms]] == 2} {
                    set driver $parent
                }
            }
        }
        puts [format "%s: %d registers behind it %+.1f ps from the mean after %s" $name [llength $registers] \
            [expr {[mean_late_arrival $registers] - [mean_late_arrival $::top_registers]}] \
            [expr {[llength $steps] ? [join $steps ", "] : "no step"}]]
    }
    return $stepped_drivers
}

# A driver that steps moves the macros on its feed, so the feeds are chosen
# again until no driver steps, and the macros keep the arrivals of the last
# choice. In one build a step after the last choice clocked a regfile 24 ps
# earlier than chosen.
set feed_rounds 0
while {1} {
    incr feed_rounds
    if {$feed_rounds > 1} {
        choose_sram_feeds
    }
    if {![step_feed_drivers]} {
        break
    }
    if {$feed_rounds == 4} {
        choose_sram_feeds
        puts "feed drivers still stepping after 4 rounds, the last choice stands"
        break
    }
}

# The builder gives each lane's core_clk pin a leaf of its own, but counts
# the lane's registers behind it from the view, and in one build left them
# 30 ps after the top's at SS. Each such leaf takes the feed, its own or
# the one a buffer further up, and the cell that bring the lane's mean
# register arrival nearest the mean arrival of the top's registers. The
# lane's insertion is a mean midway between early and late, so it takes the
# late derate here. The cells are the larger ones of the tree, since a weak
# leaf's slow edge at the pin lengthens the lane's insertion, which the view
# counts from a sharp edge. In one build two leaves stood 57 and 59 um from
# their pins and took 25 ps edges on the extracted wires against 14 ps at
# the others, and those lanes' core registers came 8 ps later than the view
# gave, past the capture balance window. So each pin is first given a
# buffer of its own beside it, as each SRAM pin has, behind the leaf.
if {[info exists lane_clock_pins]} {
    set lane_core_insertion [expr {[dict get [lane_insertion SS] core_clk] * $clock_late_derate}]
    foreach pin_name [lsort [lmap pin [get_pins $lane_clock_pins] {get_full_name $pin}]] {
        set pin [get_pins $pin_name]
        set pin_iterm [$block findITerm $pin_name]
        set leaf [net_driver [$pin_iterm getNet]]
        set leaf_net [$pin_iterm getNet]
        set name lane_clock_buffer_[[$pin_iterm getInst] getName]
        set pin_net [new_clock_net ${name}_out]
        set pin_buffer [new_repeater $lane_clock_pin_buffer $name $leaf_net $pin_net]
        $pin_iterm disconnect
        $pin_iterm connect $pin_net
        lassign [$pin_iterm getAvgXY] found pin_x pin_y
        place_near $pin_buffer $pin_x [expr {[[[$pin_iterm getInst] getBBox] yMax] + [$block getDbUnitsPerMicron]}]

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
        # The pin's own buffer is sized with the leaf. With the leaf alone the
        # steps were too coarse: in one build two lanes on one feed came 11 ps
        # after the top's mean and the other two within 2 ps, and the capture
        # spans across the lanes went over their bounds.
        set best ""
        foreach feed $feeds {
            $leaf_input disconnect
            $leaf_input connect $feed
            foreach master $lane_clock_leaf_buffers {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                foreach pin_master $lane_clock_pin_buffers {
                    $pin_buffer swapMaster [[ord::get_db] findMaster $pin_master]
                    estimate_parasitics -placement
                    set lane [expr {[get_property $pin arrival_max_rise] + $lane_core_insertion}]
                    set offset [expr {$lane - [mean_late_arrival $top_registers]}]
                    if {$best eq "" || abs($offset) < abs($best_offset)} {
                        set best [list $feed $master $pin_master]
                        set best_offset $offset
                    }
                }
            }
        }
        lassign $best feed master pin_master
        $leaf_input disconnect
        $leaf_input connect $feed
        $leaf swapMaster [[ord::get_db] findMaster $master]
        $pin_buffer swapMaster [[ord::get_db] findMaster $pin_master]
        puts [format "%s: %s on %s and %s at the pin, lane registers %+.1f ps from the top's mean, edge %.1f ps" \
            $pin_name $master [$feed getName] $pin_master $best_offset [get_property $pin slew_max_rise]]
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
