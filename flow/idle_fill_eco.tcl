source flow/common.tcl
source flow/idle_fill_settings.tcl
set view_corners {SS FF}
set clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set report [open $build/reports/idle_fill_eco.txt w]

# the start's extracted wires, for the slews of its clock leaves
read_spef $::env(ECO_START_SPEF)

# Start cells are held in place. The fill goes, and comes back around the
# new cells in the final stage.
remove_fillers
set start_status {}
set start_held {}
foreach inst [$block getInsts] {
    dict set start_status $inst [$inst getPlacementStatus]
    dict set start_held $inst [$inst isDoNotTouch]
    $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
    dict set start_held $net [$net isDoNotTouch]
}
global_route -start_incremental

# registers of the start netlist by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the start netlist"
    }
    dict get $::registers $name
}

# nets whose pins the edit changes, whose wires are drawn again
set changed_nets {}
proc touch {net} {
    if {$net ni $::changed_nets} {
        lappend ::changed_nets $net
    }
    return $net
}

# Each new cell is named for its function and drives a net of its name,
# with _net added, since Verilog keeps cells and nets in one namespace.
set new_cells {}
proc gate {master name inputs} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master could not be made"
    }
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $net
    lappend ::new_cells $inst
    return $net
}

# A register's QN carries its value inverted, and the edit reads it there.
# The true value gets one inverter beside the register.
set true_values {}
proc inverse {name} {
    touch [[[register $name] findITerm QN] getNet]
}
proc value {name} {
    if {![dict exists $::true_values $name]} {
        set short [string map {. _ [ _ ] {}} $name]
        dict set ::true_values $name [gate $::inverter idle_fill_${short}_true [list A [inverse $name]]]
    }
    dict get $::true_values $name
}

# AND of any number of nets, four inputs a cell
proc and_tree {name nets} {
    set level 0
    while {[llength $nets] > 1} {
        set next {}
        set index 0
        for {set first 0} {$first < [llength $nets]} {incr first 4} {
            set group [lrange $nets $first [expr {$first + 3}]]
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set pins {}
            foreach pin {A B C D} net $group {
                if {$net ne ""} {
                    lappend pins $pin $net
                }
            }
            lappend next [gate [dict get $::and_cells [llength $group]] ${name}_${level}_$index $pins]
            incr index
        }
        set nets $next
        incr level
    }
    lindex $nets 0
}

# Follows a net up through buffers and inverters to the net that a logic
# cell drives, and gives that net with the count of inversions on the way.
proc net_root {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            return [list $net $inversions]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

# input nets of the logic cells within depth cells of a net, buffers and
# inverters passed through
proc cone_nets {net depth} {
    set found {}
    set root [lindex [net_root $net] 0]
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set input_root [lindex [net_root [$input getNet]] 0]
            lappend found [list $inst [[$input getMTerm] getName] $input_root]
            if {$depth > 1} {
                lappend found {*}[cone_nets [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Output word load enable. Every bit of the output word holds its value
# unless the word loads, so its D logic pairs the bit's own output with the
# enable in one input group. All 128 bits must lead to one root net.
set load_roots {}
for {set bit 0} {$bit < 128} {incr bit} {
    set flop [register "u_builder.odu_data\[$bit\]"]
    set own [[$flop findITerm QN] getNet]
    set cone [cone_nets [[$flop findITerm D] getNet] 3]
    set partner ""
    foreach entry $cone {
        lassign $entry inst pin root
        if {$root ne $own || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach other $cone {
            lassign $other other_inst other_pin other_root
            if {$other_inst eq $inst && $other_pin ne $pin
                && [string index $other_pin 0] eq [string index $pin 0]} {
                set partner $other_root
            }
        }
    }
    if {$partner eq ""} {
        error "no load enable beside the own output of u_builder.odu_data\[$bit\]"
    }
    dict incr load_roots [$partner getName]
}
if {[dict size $load_roots] != 1} {
    error "the output word's bits lead to several enables: $load_roots"
}
set load_root [touch [$block findNet [lindex [dict keys $load_roots] 0]]]
puts $report "output word load enable: [$load_root getName], the root of all 128 bits"
set load [gate $load_buffer idle_fill_word_load [list A $load_root]]

# Response entry: each bit of the pushed entry is one net that the D logic
# of all four queue entries takes. The entries' selects are shared by every
# bit, and come out against an address bit of the entry, and the nets in
# front of the pushed bit against its own cone.
proc entry_nets {bit} {
    set counts {}
    for {set entry 0} {$entry < 4} {incr entry} {
        set flop [register "u_config.entry\[$entry\]\[$bit\]"]
        set seen {}
        foreach found [cone_nets [[$flop findITerm D] getNet] 2] {
            set root [lindex $found 2]
            if {$root ni $seen} {
                lappend seen $root
                dict incr counts $root
            }
        }
    }
    lmap {net count} $counts {expr {$count == 4 ? $net : [continue]}}
}
set shared_entry_nets [entry_nets 8]
proc push_entry_net {bit} {
    set own {}
    foreach net [entry_nets $bit] {
        set registered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set registered 1
            }
        }
        if {!$registered && $net ni $::shared_entry_nets} {
            lappend own $net
        }
    }
    # the select and the local data behind the entry bit lie in its cone
    set behind {}
    foreach net $own {
        foreach found [cone_nets $net 2] {
            lappend behind [lindex $found 2]
        }
    }
    set own [lmap net $own {expr {$net in $behind ? [continue] : $net}}]
    if {[llength $own] != 1} {
        error "response entry bit $bit: [llength $own] candidate nets ([lmap net $own {$net getName}])"
    }
    lindex $own 0
}

# IDLE_FILL write: an executed write command to 0x0202 that finds no table
# access open
set address_literals {}
for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_config.held_command\[[expr {16 + $bit}]\]"
    lappend address_literals [expr {(0x0202 >> $bit) & 1 ? [value $name] : [inverse $name]}]
}
set fill_address [and_tree idle_fill_address $address_literals]
set write_literals [list $fill_address [value u_delineator.frame_last] [value u_delineator.frame_config] \
    [inverse u_config.table_request]]
for {set bit 0} {$bit < 8} {incr bit} {
    set name "u_config.held_command\[$bit\]"
    lappend write_literals [expr {$bit == 0 ? [value $name] : [inverse $name]}]
}
set fill_write [and_tree idle_fill_write $write_literals]

# IDLE_FILL, cleared by the unit's reset
set unit_running [inverse config_reset]
set fill_load [gate AND2x2_ASAP7_75t_R idle_fill_load [list A $unit_running B $fill_write]]
set fill_hold [gate AND2x2_ASAP7_75t_R idle_fill_hold \
    [list A $unit_running B [gate $inverter idle_fill_write_low [list A $fill_write]]]]
set new_flops {}
set fill_registers {}
set fill {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [odb::dbInst_create $block [$db findMaster $scan_flop] [format $fill_register_name $bit]]
    lappend new_cells $flop
    lappend new_flops $flop
    lappend fill_registers $flop
    set inverted [odb::dbNet_create $block idle_fill_register_$bit]
    [$flop findITerm QN] connect $inverted
    lappend fill [gate $value_inverter idle_fill_$bit [list A $inverted]]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set data [value "u_config.held_command\[[expr {32 + $bit}]\]"]
    set next [gate AO22x1_ASAP7_75t_R idle_fill_next_$bit \
        [list A1 $fill_load A2 $data B1 $fill_hold B2 [lindex $fill $bit]]]
    [[lindex $fill_registers $bit] findITerm D] connect $next
}

# Sense of a net at a register's D pin, through the unate cells between
# them: 1 where the pin takes the net as it is, 0 where inverted. Inverting
# cells are known by name.
proc d_sense {net flop {depth 4}} {
    set senses {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $flop && [[$iterm getMTerm] getName] eq "D"} {
            lappend senses 1
            continue
        }
        set master [[$inst getMaster] getName]
        if {$depth == 0 || [string match SDFH* $master] || [$inst findITerm Y] eq "NULL"} {
            continue
        }
        if {[regexp {^X} $master]} {
            error "$master on the way from [$net getName] is not unate"
        }
        set invert [regexp {^(INV|NAND|NOR|AOI|OAI)} $master]
        foreach sense [d_sense [[$inst findITerm Y] getNet] $flop [expr {$depth - 1}]] {
            lappend senses [expr {$invert ? !$sense : $sense}]
        }
    }
    lsort -unique $senses
}
proc entry_sense {net bit} {
    set senses [d_sense $net [register "u_config.entry\[0\]\[$bit\]"]]
    if {[llength $senses] != 1} {
        error "response entry bit $bit reaches the entry's D pin with senses {$senses}"
    }
    return $senses
}

# Read of 0x0202: a local response with the fill byte in bits 7:0 and the
# unknown-address flag clear. A table response pushed in the same cycle
# keeps its own data.
set table_push_low [gate OR3x1_ASAP7_75t_R idle_fill_table_push_low \
    [list A [inverse u_queue.u_interleaver.table_done] B [inverse u_config.table_request] \
         C [value u_config.table_write]]]
set fill_read [gate AND2x2_ASAP7_75t_R idle_fill_read [list A $fill_address B $table_push_low]]
set fill_read_low [gate $inverter idle_fill_read_low [list A $fill_read]]
proc replace_driver {net name master pins} {
    # the old net keeps its driver and feeds the new cell, which takes over its loads
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
        $iterm disconnect
    }
    set new [gate $master $name [concat $pins [list $net]]]
    foreach iterm $loads {
        $iterm connect $new
    }
    touch $net
    return $new
}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [push_entry_net [expr {24 + $bit}]]
    if {[entry_sense $net [expr {24 + $bit}]]} {
        puts $report "response entry data bit $bit: [$net getName]"
        replace_driver $net idle_fill_response_$bit AO21x1_ASAP7_75t_R \
            [list A1 $fill_read A2 [lindex $fill $bit] B]
    } else {
        puts $report "response entry data bit $bit: [$net getName], inverted"
        replace_driver $net idle_fill_response_$bit OA21x2_ASAP7_75t_R \
            [list A1 $fill_read_low A2 [[[lindex $fill_registers $bit] findITerm QN] getNet] B]
    }
}
set net [push_entry_net 56]
if {[entry_sense $net 56]} {
    puts $report "response entry unknown-address flag: [$net getName]"
    replace_driver $net idle_fill_known AND2x2_ASAP7_75t_R \
        [list A [gate $inverter idle_fill_address_low [list A $fill_address]] B]
} else {
    puts $report "response entry unknown-address flag: [$net getName], inverted"
    replace_driver $net idle_fill_known OR2x2_ASAP7_75t_R [list A $fill_address B]
}

# Builder: the first word of a local block, the first of an idle one, and
# the later words of a local block
set local_first [gate AND3x1_ASAP7_75t_R idle_fill_local_first \
    [list A [inverse u_builder.block_open] B [value u_builder.next_valid] C [value u_builder.next_local]]]
set idle_first [gate AND2x2_ASAP7_75t_R idle_fill_idle_first \
    [list A $local_first B [inverse u_builder.next_response]]]
set local_later [gate AND2x2_ASAP7_75t_R idle_fill_local_later \
    [list A [value u_builder.block_open] B [value u_builder.out_local]]]

# the builder's copy, taken at a local block's first word, zero for a response
set copy_load [gate AND2x2_ASAP7_75t_R idle_fill_copy_load [list A $load B $local_first]]
set copy_hold [gate $inverter idle_fill_copy_hold [list A $copy_load]]
set copy {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [odb::dbInst_create $block [$db findMaster $scan_flop] [format $copy_register_name $bit]]
    lappend new_cells $flop
    lappend new_flops $flop
    set inverted [odb::dbNet_create $block idle_fill_copy_register_$bit]
    [$flop findITerm QN] connect $inverted
    set value [gate $value_inverter idle_fill_copy_$bit [list A $inverted]]
    lappend copy $value
    set taken [gate AND2x2_ASAP7_75t_R idle_fill_copy_taken_$bit \
        [list A [lindex $fill $bit] B [inverse u_builder.next_response]]]
    [$flop findITerm D] connect [gate AO22x1_ASAP7_75t_R idle_fill_copy_next_$bit \
        [list A1 $copy_load A2 $taken B1 $copy_hold B2 $value]]
}

# Fill terms: bytes 4 to 15 of every word of an idle block, bytes 0 to 3
# of its later words.
set first_terms {}
set later_terms {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend first_terms [gate $term_cell idle_fill_term_$bit \
        [list A1 $idle_first A2 [lindex $fill $bit] B1 $local_later B2 [lindex $copy $bit]]]
    lappend later_terms [gate AND2x2_ASAP7_75t_R idle_fill_header_term_$bit \
        [list A $local_later B [lindex $copy $bit]]]
}

# One gate per output word bit between its D logic and its D pin. Each bit
# of an idle block is zero in the start logic, so the term is ORed in.
for {set bit 0} {$bit < 128} {incr bit} {
    set flop [register "u_builder.odu_data\[$bit\]"]
    set d_pin [$flop findITerm D]
    set old [touch [$d_pin getNet]]
    set term [lindex [expr {$bit < 32 ? $later_terms : $first_terms}] [expr {$bit % 8}]]
    $d_pin disconnect
    set next [gate AO21x1_ASAP7_75t_R idle_fill_word_$bit [list A1 $load A2 $term B $old]]
    $d_pin connect $next
}
puts $report "cells added by the edit: [llength $new_cells]"

# First places: each new cell at the mean of the nets it joins, a net
# counted at its placed driver or, for the cell's own output, its placed
# loads. Cells that join only new cells follow in later passes.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}
proc net_place {own_iterm} {
    set points {}
    set output [$own_iterm isOutputSignal]
    foreach iterm [[$own_iterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq [$own_iterm getInst] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend points [pin_place $iterm]
        }
    }
    return $points
}
set unplaced $new_cells
for {set pass 0} {$pass < 12 && [llength $unplaced]} {incr pass} {
    set placed_now {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach point [net_place $iterm] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            lappend placed_now [list $inst $x $y]
        }
    }
    if {![llength $placed_now]} {
        error "[llength $unplaced] new cells join no placed cell"
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
    }
}

# Clock of the new flops: the nearest free leaf of the core tree, among
# those whose pins keep slew headroom at the slow corner on the start's
# extracted wires. Free leaves lead to the core clock's root net without a
# gate on the way.
set core_root [lindex [net_root [[[register "u_builder.odu_data\[0\]"] findITerm CLK] getNet]] 0]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lindex [net_root $net] 0] ne $core_root} {
        continue
    }
    set flops 0
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
            set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    if {$flops && $worst <= $leaf_slew_limit} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        lappend leaves [list $net [pin_place $driver] $flops $worst]
    }
}
puts $report "free leaves of the core tree within [format %.1f $leaf_slew_limit] ps of slew: [llength $leaves]"
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net place
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best net place flops worst
    [$flop findITerm CLK] connect [touch $net]
    puts $report [format "%s: clock from %s (%d flops, %.1f ps at SS), %.1f um from its driver" \
        [$flop getName] [$net getName] $flops $worst [expr {$best_distance / double($scale)}]]
}

# Scan: each new flop joins the nearest hop between two flops of free
# leaves, so that no gated group is entered again, and takes scan_en from
# the flop after it. The chains invert at every flop.
proc free_flop {inst} {
    set clock [[$inst findITerm CLK] getNet]
    expr {$clock ne "NULL" && [lindex [net_root $clock] 0] eq $::core_root}
}
proc scan_hops {} {
    set hops {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![free_flop $inst]} {
            continue
        }
        set feed [[$inst findITerm SI] getNet]
        if {$feed eq "NULL"} {
            continue
        }
        set source [lindex [net_root $feed] 0]
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [free_flop [$iterm getInst]]} {
                lappend hops [list [$iterm getInst] $inst]
            }
        }
    }
    return $hops
}
set hops [scan_hops]
set hop_feeds {}
foreach flop $new_flops {
    set centre [pin_place [$flop findITerm CLK]]
    set best ""
    set best_cost 0
    foreach hop $hops {
        lassign $hop from to
        set a [pin_place [$from findITerm QN]]
        set b [pin_place [$to findITerm SI]]
        set cost [expr {abs([lindex $a 0] - [lindex $centre 0]) + abs([lindex $a 1] - [lindex $centre 1])
            + abs([lindex $b 0] - [lindex $centre 0]) + abs([lindex $b 1] - [lindex $centre 1])
            - abs([lindex $a 0] - [lindex $b 0]) - abs([lindex $a 1] - [lindex $b 1])}]
        if {$best eq "" || $cost < $best_cost} {
            set best $hop
            set best_cost $cost
        }
    }
    lassign $best from to
    set feed [touch [[$to findITerm SI] getNet]]
    [$to findITerm SI] disconnect
    [$flop findITerm SI] connect $feed
    [$to findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [touch [[$to findITerm SE] getNet]]
    set hops [lsearch -all -inline -not -exact $hops $best]
    lappend hops [list $from $flop] [list $flop $to]
    puts $report [format "%s: scan hop from %s to %s, %.1f um added" [$flop getName] [$from getName] [$to getName] \
        [expr {$best_cost / double($scale)}]]
    lappend hop_feeds $feed
}

# Start cells and nets are held from every repair. A hop's feed now reaches
# only its new flop, and may be buffered for hold.
dict for {object held} $start_held {
    $object setDoNotTouch [expr {$object ni $hop_feeds}]
}

# legal places for the new cells, start cells locked
global_connect
detailed_placement
check_placement -verbose
set moved 0
foreach inst [dict keys $start_status] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        incr moved
    }
}
puts $report "start cells moved: $moved"

# Repair on the new nets alone, before any of them is routed. The tree's
# slew step of the flow's own ECO round stays off, since no tree cell may
# change.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $idle_fill_setup_margin
repair_timing -hold -hold_margin $idle_fill_hold_margin
detailed_placement
check_placement -verbose

# the changed start nets lose their wires, and every changed net is routed
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/idle_fill_drc.rpt -droute_end_iter $route_end_iterations -verbose 1

# start cells as they were
dict for {object held} $start_held {
    $object setDoNotTouch $held
}
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status $inst]} {
        incr added
    }
}
puts $report "cells added in all: $added, start nets with changed pins: [llength $changed_nets]"
save_stage 10_eco

# timing on the extracted wires, and the new flops' clock against the
# tree's register range at the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/idle_fill.spef
read_spef $build/reports/idle_fill.spef
set range {}
foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]
        || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    lappend range [get_property $pin arrival_max_rise]
}
set low [tcl::mathfunc::min {*}$range]
set high [tcl::mathfunc::max {*}$range]
puts $report [format "core registers' clock arrival: %.1f to %.1f ps over %d registers" $low $high [llength $range]]
set outside 0
foreach flop $new_flops {
    set arrival [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise]
    puts $report [format "%s: clock arrival %.1f ps" [$flop getName] $arrival]
    if {$arrival < $low || $arrival > $high} {
        incr outside
    }
}
with_output_to_variable paths {
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay min -format end -group_path_count 5
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report $paths
close $report
report_stage idle_fill
if {$outside} {
    error "$outside new flops are clocked outside the core registers' range"
}

# A miss on the extracted wires stops the stage, for a second round.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after the edit: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "the edit misses timing on the extracted wires"
}
