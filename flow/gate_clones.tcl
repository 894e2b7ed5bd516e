# Each register-group gate of the RTL drives its whole group, up to 896
# flops over much of the core, and the tree builder then hangs a subtree of
# its own behind it, reached well before the free leaves. Here each group is
# cut by location into clusters small enough for one gate cell to drive as a
# leaf, and every cluster gets a copy of the gate with the group's enable
# and scan_en, placed at the centre of its flops. The builder sizes the
# copies within the kit's gate cells when the tree is built.

# Cuts a set of flops in two until each part holds at most size flops
# within span database units on either side: across the middle of its
# longer side while it is too wide, else at the median, so that a few far
# flops make a small cluster of their own instead of pulling a large one
# apart.
proc split_cluster {flops size span} {
    set xs [lmap flop $flops { lindex [centre $flop] 0 }]
    set ys [lmap flop $flops { lindex [centre $flop] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $flops] <= $size && $width <= $span && $height <= $span} {
        return [list $flops]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap flop $flops { list [lindex [centre $flop] $axis] $flop }]]
    if {max($width, $height) > $span} {
        set middle [expr {([lindex $sorted 0 0] + [lindex $sorted end 0]) / 2}]
        set half 0
        while {[lindex $sorted $half 0] <= $middle} {
            incr half
        }
    } else {
        set half [expr {[llength $sorted] / 2}]
    }
    set sorted [lmap entry $sorted { lindex $entry 1 }]
    concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_cluster [lrange $sorted $half end] $size $span]
}

set block [ord::get_db_block]
set span [expr {round($gate_cluster_span * [$block getDbUnitsPerMicron])}]

# register-group gates, whose output clocks scan flops only
set group_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set flops {}
    set other 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        } else {
            incr other
        }
    }
    if {$other && [llength $flops]} {
        error "clock gate [$inst getName] drives flops and other cells"
    }
    if {[llength $flops]} {
        lappend group_gates [list $inst $flops]
    }
}

set report [open $build/reports/gate_clones.txt w]
puts $report "# gate flops clusters; then each copy with its flop count and centre in um"
set copies 0
foreach entry $group_gates {
    lassign $entry gate flops
    set clusters [split_cluster $flops $gate_cluster_size $span]
    set gated_net [[$gate findITerm GCLK] getNet]
    puts $report "[$gate getName] [llength $flops] [llength $clusters]"
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach flop $cluster {
                set clock [$flop findITerm CLK]
                $clock disconnect
                $clock connect $net
            }
            incr copies
        }

        set x 0
        set y 0
        foreach flop $cluster {
            lassign [centre $flop] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
        puts $report [format "  %s %d %.2f %.2f" [$copy getName] [llength $cluster] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        incr index
    }
}
close $report
puts "register-group gates: [llength $group_gates], copies added: $copies"
