# The builder balances the gate copies and the free leaves only to within a
# stage, and a copy that drives one or two flops comes out early or late by
# up to 30 ps. Each leaf of the register tree, gate copy or buffer, takes
# the feed among the tree's nets near it and then the cell of its kind that
# bring its flops' mean arrival nearest the mean arrival of all the top's
# registers.

set block [ord::get_db_block]

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc leaf_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc leaf_flops {leaf} {
    set pins {}
    foreach iterm [[[$leaf findITerm [leaf_output $leaf]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [sta::find_pin [[$iterm getInst] getName]/CLK]
        }
    }
    return $pins
}

proc leaf_input {leaf} {
    expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}
}

proc leaf_output {leaf} {
    expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}
}

proc leaf_pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# the top's registers, and the leaves that drive them
set registers {}
set register_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend registers [sta::find_pin [$inst getName]/CLK]
    set leaf [leaf_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^(BUF|ICG)} [[$leaf getMaster] getName]]} {
        error "register [$inst getName] has no leaf buffer or gate"
    }
    dict set register_leaves [$leaf getName] $leaf
}
set target [leaf_mean_arrival $registers]

# Candidate feeds are the nets of the builder's buffers that drive no
# register, each with the mean arrival at its loads, so that every leaf
# stays at a leaf's depth: a gate hung on a leaf net came out 45 ps late
# once routed. A feed takes at most leaf_balance_loads more leaves, so
# that its own edge stays near the builder's.
set feed_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set pins [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }]
    set registers_on_net 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers_on_net
        }
    }
    if {[llength $pins] && !$registers_on_net} {
        lassign [$inst getLocation] x y
        set above {}
        set stage $inst
        while {$stage ne "" && [regexp {^(BUF|INV|CKINV|ICG)} [[$stage getMaster] getName]]} {
            lappend above [$stage getName]
            set stage [leaf_driver [[$stage findITerm [leaf_input $stage]] getNet]]
        }
        dict set feed_nets [$net getName] [list $net [leaf_mean_arrival $pins] $x $y 0 $above]
    }
}

set reach [expr {$leaf_balance_reach * [$block getDbUnitsPerMicron]}]
set moved 0
set moves {}
set before {}
dict for {name leaf} $register_leaves {
    set flops [leaf_flops $leaf]
    set arrival [leaf_mean_arrival $flops]
    lappend before [expr {$arrival - $target}]
    set input [$leaf findITerm [leaf_input $leaf]]
    set delay [expr {$arrival - [leaf_pin_arrival [sta::find_pin $name/[leaf_input $leaf]]]}]
    lassign [$leaf getLocation] x y
    set best [[$input getNet] getName]
    set best_error [expr {abs($arrival - $target)}]
    dict for {feed entry} $feed_nets {
        lassign $entry net feed_arrival feed_x feed_y added above
        if {$added >= $leaf_balance_loads || $name in $above
            || abs($feed_x - $x) + abs($feed_y - $y) > $reach} {
            continue
        }
        set error [expr {abs($feed_arrival + $delay - $target)}]
        if {$error < $best_error - 2.0} {
            set best $feed
            set best_error $error
        }
    }
    if {$best ne [[$input getNet] getName]} {
        lappend moves [list $leaf [$input getNet] [expr {$arrival - $target}]]
        $input disconnect
        $input connect [lindex [dict get $feed_nets $best] 0]
        dict set feed_nets $best [lreplace [dict get $feed_nets $best] 4 4 [expr {[lindex [dict get $feed_nets $best] 4] + 1}]]
    }
}
estimate_parasitics -placement

# a move that did not bring its leaf nearer goes back
foreach move $moves {
    lassign $move leaf net offset
    if {abs([leaf_mean_arrival [leaf_flops $leaf]] - $target) < abs($offset) - 1.0} {
        incr moved
        continue
    }
    set input [$leaf findITerm [leaf_input $leaf]]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement

# Then a step up or down in drive where a leaf is still more than
# leaf_balance_tolerance from the mean, kept only where it comes nearer and
# the leaf's edge stays within the tree's slew aim.
set families [list $gate_sizes $leaf_buffer_sizes]
proc resize_step {leaf step} {
    foreach family $::families {
        set master [[$leaf getMaster] getName]
        set at [lsearch -exact $family $master]
        if {$at >= 0} {
            set next [expr {$at + $step}]
            if {$next < 0 || $next >= [llength $family]} {
                return ""
            }
            return [lindex $family $next]
        }
    }
    return ""
}

# A stronger gate is slower into a light load, so a step that fails is
# tried the other way in the next round.
set resized 0
set reversed {}
for {set round 0} {$round < 4} {incr round} {
    set trials {}
    dict for {name leaf} $register_leaves {
        set flops [leaf_flops $leaf]
        set offset [expr {[leaf_mean_arrival $flops] - $target}]
        if {abs($offset) <= $leaf_balance_tolerance} {
            continue
        }
        set step [expr {$offset > 0 ? 1 : -1}]
        if {[dict exists $reversed $name]} {
            set step [expr {-$step}]
            dict unset reversed $name
        }
        set master [resize_step $leaf $step]
        if {$master ne ""} {
            lappend trials [list $leaf [[$leaf getMaster] getName] $offset]
            $leaf swapMaster [[ord::get_db] findMaster $master]
        }
    }
    if {![llength $trials]} {
        break
    }
    estimate_parasitics -placement
    set undone 0
    foreach trial $trials {
        lassign $trial leaf old offset
        set offset_now [expr {[leaf_mean_arrival [leaf_flops $leaf]] - $target}]
        set slew [get_property [sta::find_pin [$leaf getName]/[leaf_output $leaf]] slew_max_rise]
        if {abs($offset_now) >= abs($offset) || $slew > $leaf_balance_slew} {
            $leaf swapMaster [[ord::get_db] findMaster $old]
            dict set reversed [$leaf getName] 1
            incr undone
        } else {
            incr resized
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
}

set after {}
dict for {name leaf} $register_leaves {
    lappend after [expr {[leaf_mean_arrival [leaf_flops $leaf]] - $target}]
}
puts [format "leaves %d: %d moved, %d resized; mean offset from %.1f ps, before %+.1f to %+.1f, after %+.1f to %+.1f" \
    [dict size $register_leaves] $moved $resized $target [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
