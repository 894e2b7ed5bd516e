if {[info exists ::argv] && [llength $::argv]} {
    set ::env(CORNER) [lindex $::argv 0]
}
if {![info exists ::env(CORNER)]} {
    error "no corner given: set CORNER or pass it as the argument"
}
set ::env(MODE) func

# Every input is checked first, so that a missing file stops the report
# instead of leaving nets without parasitics.
set build $::env(LEVEL_DIR)
set lane_build [file join [file dirname $build] omx_lane]
foreach file [list $build/11_final.v $build/11_final.def $build/omx.spef \
                  $lane_build/11_final.v $lane_build/omx_lane.spef] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
source flow/report_load.tcl

set label [expr {[info exists ::env(BUILD_LABEL)] ? $::env(BUILD_LABEL) : [file normalize $build]}]
set path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/tree_census_$corner.txt"}]
file mkdir [file dirname $path]
set report [open $path w]
puts $report "flow/report_tree_census.tcl, core_clk at $corner, on $label"

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc mean {values} {
    if {![llength $values]} {
        error "mean of no values"
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc output_net {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "tree cell [get_full_name $cell] has [llength $pins] outputs"
    }
    get_nets -of_objects $pins
}

# Any gate cell counts, whatever its drive, so that cloned or resized gates
# are found on a new build.
proc is_gate {cell} {
    string match ICG* [get_property $cell ref_name]
}

# Buffers, inverters and the scan clock multiplexer pass core_clk on, so
# any cell with one output that carries the clock is a stage of the tree.
proc passes_clock {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        return 0
    }
    expr {"core_clk" in [lmap clock [get_property $outputs clocks] {get_full_name $clock}]}
}

# tree walk from the port
if {![llength [get_clocks -quiet core_clk]]} {
    error "no clock core_clk in the constraints"
}
set port [get_ports -quiet core_clk]
if {![llength $port]} {
    error "no port core_clk"
}
set source_arrival [get_property $port arrival_max_rise]
if {![string is double -strict $source_arrival]} {
    set source_arrival 0.0
}

# Cells of the tree keep {depth parent gate owner}. The gate is the nearest
# one above the cell, and the owner is the top cell that a partition's
# subtree hangs from, or the cell itself at the top.
set cells {}
set sinks {}
set other_loads {}
set queue [list [list [get_nets -of_objects $port] 0 "" "" ""]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth driver gate owner
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        # a partition's pin leads to the net of its port inside
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {![llength $inner]} {
                error "no net behind the pin [get_full_name $pin]"
            }
            lappend queue [list $inner $depth $driver $gate $owner]
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inside [string match */* $name]
        if {[is_gate $cell] || (![get_property $pin is_clock] && [passes_clock $cell])} {
            if {[dict exists $cells $name]} {
                error "clock tree loops through $name"
            }
            set cell_owner [expr {$inside ? ($owner ne "" ? $owner : $driver) : $name}]
            dict set cells $name [list [expr {$depth + 1}] $driver $gate $cell_owner $cell]
            set next_gate [expr {[is_gate $cell] ? $name : $gate}]
            lappend queue [list [output_net $cell] [expr {$depth + 1}] $name $next_gate $cell_owner]
        } elseif {[get_property $pin is_clock]} {
            set sink_owner [expr {$owner ne "" ? $owner : ($driver ne "" ? $driver : "core_clk")}]
            dict set sinks [get_full_name $pin] [list $pin $driver $gate $sink_owner [late_arrival $pin]]
        } else {
            lappend other_loads [get_full_name $pin]
        }
    }
}
if {![dict size $sinks]} {
    error "core_clk reaches no sink"
}

# The walk must find exactly the sinks that timing counts.
set timed [all_registers -clock core_clk -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend timed $pin
        }
    }
}
# Registers may list an SRAM clock pin as well, so pins count once.
set timed_names {}
foreach pin $timed {
    if {![dict exists $sinks [get_full_name $pin]]} {
        error "the tree walk misses [get_full_name $pin]"
    }
    dict set timed_names [get_full_name $pin] 1
}
if {[dict size $timed_names] != [dict size $sinks]} {
    error "the tree walk finds [dict size $sinks] sinks, timing counts [dict size $timed_names]"
}

# placement of the top's cells
proc read_locations {path} {
    set locations {}
    set handle [open $path]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match COMPONENTS* $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+\S+\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
            dict set locations [string map {\\ {}} $name] [list $x $y]
        }
    }
    close $handle
    if {![dict size $locations]} {
        error "no placed components in $path"
    }
    return $locations
}
set locations [read_locations $build/11_final.def]
set microns 1000.0
proc location {name} {
    global locations microns
    if {![dict exists $locations $name]} {
        error "no placement for $name"
    }
    lassign [dict get $locations $name] x y
    list [expr {$x / $microns}] [expr {$y / $microns}]
}

# a sink inside a partition has a hierarchical instance name
proc in_partition {pin_name} {
    string match */* [string range $pin_name 0 [string last / $pin_name]-1]
}

# leaves and their sinks
set leaves {}
dict for {name sink} $sinks {
    lassign $sink pin driver gate owner arrival
    dict lappend leaves $owner [list $name $arrival $driver]
}
if {![dict size $leaves]} {
    error "no leaves found"
}
set macro_pins {}
foreach pin $timed {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set macro_pins [get_full_name $pin] 1
    }
}

# skew ends over every sink
set ordered [lsort -real -index 1 [lmap {name sink} $sinks {list $name [lindex $sink 4]}]]
lassign [lindex $ordered 0] earliest_pin earliest
lassign [lindex $ordered end] latest_pin latest
set earliest_leaf [lindex [dict get $sinks $earliest_pin] 3]
set latest_leaf [lindex [dict get $sinks $latest_pin] 3]
puts $report [format "sinks %d, skew %.1f ps, insertion %.1f ps" [dict size $sinks] \
    [expr {$latest - $earliest}] [expr {$latest - $source_arrival}]]
puts $report [format "early end %s at %.1f ps on leaf %s" $earliest_pin $earliest $earliest_leaf]
puts $report [format "late end %s at %.1f ps on leaf %s" $latest_pin $latest $latest_leaf]
if {[llength $other_loads]} {
    puts $report "non-clock loads of the tree: [llength $other_loads], first [lindex $other_loads 0]"
}

# Leaf rows. A partition's leaf counts the partition's registers behind it,
# and its sink depth runs to the cell that clocks them.
set rows {}
dict for {leaf members} $leaves {
    if {$leaf eq "core_clk"} {
        error "core_clk drives [llength $members] sinks with no tree cell"
    }
    set arrivals [lmap member $members {lindex $member 1}]
    set sink_depth 0
    set kind register
    foreach member $members {
        lassign $member name arrival driver
        set sink_depth [expr {max($sink_depth, [lindex [dict get $cells $driver] 0])}]
        if {[in_partition $name]} {
            set kind partition
        } elseif {[dict exists $macro_pins $name]} {
            set kind SRAM
        }
    }
    lassign [dict get $cells $leaf] depth parent gate
    set leaf_cell [lindex [dict get $cells $leaf] 4]
    if {[is_gate $leaf_cell]} {
        set gate $leaf
    }
    set mark ""
    if {$leaf eq $earliest_leaf} {
        append mark " early-end"
    }
    if {$leaf eq $latest_leaf} {
        append mark " late-end"
    }
    lappend rows [list $leaf [get_property $leaf_cell ref_name] $kind [expr {$gate eq "" ? "free" : "gated"}] \
        $depth $sink_depth [llength $members] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] {*}[location $leaf] [string trim $mark] $gate]
}
set rows [lsort -real -index 7 $rows]

# summary by kind of leaf
puts $report "\nleaves by kind"
puts $report [format "%-18s %6s %6s %8s %8s %8s %8s %7s" kind leaves sinks mean min max depth sinkdep]
foreach kind {register partition SRAM} {
    foreach state {free gated} {
        set group [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 $rows $kind] $state]
        if {![llength $group]} {
            continue
        }
        set arrivals {}
        foreach row $group {
            foreach member [dict get $leaves [lindex $row 0]] {
                lappend arrivals [lindex $member 1]
            }
        }
        puts $report [format "%-18s %6d %6d %8.1f %8.1f %8.1f %8.2f %7.2f" "$kind $state" [llength $group] \
            [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [mean [lmap row $group {lindex $row 4}]] [mean [lmap row $group {lindex $row 5}]]]
    }
}

puts $report "\nleaves, by mean sink arrival (ps; x and y in um)"
puts $report [format "%-44s %-20s %-9s %-5s %5s %7s %5s %7s %7s %7s %8s %8s %s" leaf cell kind state depth sinkdep \
    sinks mean min max x y "end / gate"]
foreach row $rows {
    lassign $row leaf cell kind state depth sink_depth count average low high x y mark gate
    puts $report [format "%-44s %-20s %-9s %-5s %5d %7d %5d %7.1f %7.1f %7.1f %8.2f %8.2f %s" $leaf $cell $kind $state \
        $depth $sink_depth $count $average $low $high $x $y [string trim "$mark $gate"]]
}

# Gates. Levels are the tree cells between a gate and its sinks.
set free_rows [lsearch -all -inline -exact -index 3 [lsearch -all -inline -exact -index 2 $rows register] free]
if {![llength $free_rows]} {
    error "no free register leaf"
}
set free_arrivals {}
foreach row $free_rows {
    foreach member [dict get $leaves [lindex $row 0]] {
        lappend free_arrivals [lindex $member 1]
    }
}
set free_mean [mean $free_arrivals]
set free_depth [mean [lmap row $free_rows {lindex $row 4}]]
set gates {}
dict for {name entry} $cells {
    if {[is_gate [lindex $entry 4]] && ![string match */* $name]} {
        lappend gates $name
    }
}
set gates [lsort $gates]
if {![llength $gates]} {
    error "no clock gate on the top's tree"
}
puts $report [format "\nclock gates: %d; free register leaves: %d, mean sink arrival %.1f ps, mean depth %.2f" \
    [llength $gates] [llength $free_rows] $free_mean $free_depth]
puts $report [format "%-56s %-18s %5s %7s %6s %6s %7s %5s %7s %7s %7s" gate cell depth clk fanout levels buffers sinks \
    mean "-free" "-clk"]
foreach gate $gates {
    set cell [lindex [dict get $cells $gate] 4]
    set clock_pins [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
        expr {[get_property $pin is_clock] ? $pin : [continue]}
    }]
    if {[llength $clock_pins] != 1} {
        error "clock gate $gate has [llength $clock_pins] clock inputs"
    }
    set arrival [late_arrival [lindex $clock_pins 0]]
    set fanout [llength [get_pins -of_objects [output_net $cell] -filter "direction == input"]]
    set depth [lindex [dict get $cells $gate] 0]
    set buffers 0
    dict for {name entry} $cells {
        if {[lindex $entry 2] eq $gate} {
            incr buffers
        }
    }
    set arrivals {}
    set levels 0
    dict for {name sink} $sinks {
        lassign $sink pin driver sink_gate
        if {$sink_gate eq $gate} {
            lappend arrivals [lindex $sink 4]
            set levels [expr {max($levels, [lindex [dict get $cells $driver] 0] - $depth)}]
        }
    }
    if {![llength $arrivals]} {
        error "clock gate $gate clocks no sink"
    }
    set average [mean $arrivals]
    puts $report [format "%-56s %-18s %5d %7.1f %6d %6d %7d %5d %7.1f %+7.1f %7.1f" $gate [get_property $cell ref_name] \
        $depth $arrival $fanout $levels $buffers [llength $arrivals] $average [expr {$average - $free_mean}] \
        [expr {$average - $arrival}]]
}

# SRAM pins against the registers, and against the nearest register leaf
set register_arrivals {}
set top_arrivals {}
dict for {name sink} $sinks {
    if {![dict exists $macro_pins $name]} {
        lappend register_arrivals [lindex $sink 4]
        if {![in_partition $name]} {
            lappend top_arrivals [lindex $sink 4]
        }
    }
}
proc nearest_leaf {leaf_rows x y} {
    set nearest ""
    foreach row $leaf_rows {
        set distance [expr {abs([lindex $row 10] - $x) + abs([lindex $row 11] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list [lindex $row 0] $distance [lindex $row 7]]
        }
    }
    return $nearest
}
set register_leaves [lsearch -all -inline -exact -index 2 $rows register]
puts $report [format "\nSRAM clock pins; register sinks mean %.1f ps (top alone %.1f ps)" [mean $register_arrivals] \
    [mean $top_arrivals]]
puts $report [format "%-44s %-22s %7s %7s  %-24s %6s %7s %7s  %-24s %6s %7s %7s" pin buffer arrival -regs \
    "nearest register leaf" um mean -leaf "nearest free leaf" um mean -leaf]
foreach name [lsort [dict keys $macro_pins]] {
    lassign [dict get $sinks $name] pin driver gate owner arrival
    lassign [location $driver] x y
    set line [format "%-44s %-22s %7.1f %+7.1f" $name $driver $arrival [expr {$arrival - [mean $register_arrivals]}]]
    foreach leaf_rows [list $register_leaves $free_rows] {
        lassign [nearest_leaf $leaf_rows $x $y] leaf distance leaf_mean
        append line [format "  %-24s %6.1f %7.1f %+7.1f" $leaf $distance $leaf_mean [expr {$arrival - $leaf_mean}]]
    }
    puts $report $line
}

close $report
puts "tree census $corner: [dict size $leaves] leaves, [dict size $sinks] sinks, [llength $gates] gates, written to $path"
