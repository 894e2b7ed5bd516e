source flow/common.tcl
load_stage 4_global_place 0

set block [ord::get_db_block]

# The clock domain of a flop is the root that its clock net leads back to,
# through clock gates, which is the rx clock mux or the core clock port.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# West half upward, east half downward, so that a chain starts and ends
# near the scan pins on the south edge. Items are {x y payload}.
proc snake_items {items band} {
    set band [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list $row [expr {$row % 2 ? -$x : $x}] $payload]
        } else {
            lappend east [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $payload]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

proc snake_order {flops band} {
    snake_items [lmap flop $flops { concat [centre $flop] [list $flop] }] $band
}

proc mean_centre {flops} {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [centre $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# The clock gate copy that drives a flop, or an empty string for a free flop.
proc flop_gate {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A gated group is the set of gate copies on one enable net.
proc flop_group {flop} {
    set gate [flop_gate $flop]
    expr {$gate eq "" ? "" : [[[$gate findITerm ENA] getNet] getName]}
}

# Each gated group is entered and left once: the snake runs over the free
# flops and the groups' centres, and a group's flops follow one another,
# copy by copy, each copy's flops in snake order.
proc group_order {flops band} {
    set items {}
    array set members {}
    foreach flop $flops {
        set group [flop_group $flop]
        if {$group eq ""} {
            lappend items [concat [centre $flop] [list [list $flop]]]
        } else {
            lappend members($group) $flop
        }
    }
    foreach group [lsort [array names members]] {
        array unset copies
        foreach flop $members($group) {
            lappend copies([[flop_gate $flop] getName]) $flop
        }
        set copy_items [lmap copy [lsort [array names copies]] { concat [mean_centre $copies($copy)] [list $copies($copy)] }]
        set ordered {}
        foreach cluster [snake_items $copy_items $band] {
            lappend ordered {*}[snake_order $cluster $band]
        }
        lappend items [concat [mean_centre $members($group)] [list $ordered]]
    }
    set order {}
    foreach item [snake_items $items $band] {
        lappend order {*}$item
    }
    return $order
}

# A chain may not end on a synchronizer's first stage.
proc move_sync_from_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set at $last} {$at > 0} {incr at -1} {
        if {![regexp {sync\.stage1} [[lindex $order $at] getName]]} {
            break
        }
    }
    if {$at == $last} {
        return $order
    }
    set keep [lindex $order $at]
    return [concat [lreplace $order $at $at] [list $keep]]
}

# Drops a buffer or tie cell left driving nothing, and what fed it.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

if {[info exists gate_cluster_size]} {
    source flow/gate_clones.tcl
}

# flops by domain
array set domain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend domain_flops([clock_root [[$inst findITerm CLK] getNet]]) $inst
    }
}
foreach root [array names domain_flops] {
    puts "clock root $root: [llength $domain_flops($root)] scan flops"
    if {$root ni [dict values $clock_roots]} {
        error "scan flops clocked from $root belong to no chain"
    }
}

set report [open $build/reports/scan_chains.txt w]
puts $report "# chain scan_in scan_out length; each SDFH passes SI to QN inverted"
set listing {}
foreach domain [lsort -unique [lmap chain $chains { lindex $chain 1 }]] {
    set root [dict get $clock_roots $domain]
    if {![info exists domain_flops($root)]} {
        error "no scan flops are clocked from $root"
    }
    set members [lmap chain $chains { if {[lindex $chain 1] ne $domain} continue; set chain }]

    # Split the domain into strips of equal count from west to east. With
    # gate copies a gated flop sorts at its group's centre, so that a group
    # falls into one strip unless it lies on a strip's edge.
    set keys {}
    if {[info exists gate_cluster_size]} {
        array unset group_flops
        foreach flop $domain_flops($root) {
            lappend group_flops([flop_group $flop]) $flop
        }
        foreach group [array names group_flops] {
            if {$group ne ""} {
                set group_x [lindex [mean_centre $group_flops($group)] 0]
                foreach flop $group_flops($group) {
                    dict set keys $flop $group_x
                }
            }
        }
    }
    set flops [lsort -integer -index 0 [lmap flop $domain_flops($root) {
        list [expr {[dict exists $keys $flop] ? [dict get $keys $flop] : [lindex [centre $flop] 0]}] $flop
    }]]
    set flops [lmap entry $flops { lindex $entry 1 }]
    set share [expr {int(ceil(double([llength $flops]) / [llength $members]))}]
    set first 0
    foreach chain $members {
        lassign $chain index _ scan_in scan_out
        set strip [lrange $flops $first [expr {$first + $share - 1}]]
        incr first $share
        if {[info exists gate_cluster_size]} {
            set order [move_sync_from_end [group_order $strip $chain_band]]
        } else {
            set order [move_sync_from_end [snake_order $strip $chain_band]]
        }

        set in_net [[$block findBTerm $scan_in] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block $scan_in]
            [$block findBTerm $scan_in] connect $in_net
        }
        set previous $in_net
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            lappend listing [list $index [string map [list "\\" ""] [$flop getName]]]
        }
        set out_port [$block findBTerm $scan_out]
        set old_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        drop_unloaded $old_net
        puts $report "$index $scan_in $scan_out [llength $order]"
    }
}
foreach line [lsort -integer -index 0 $listing] {
    puts $report [join $line]
}
close $report

save_stage 5_scan_stitch
