source flow/common.tcl
load_stage 5_scan_stitch

# A buffer at every signal port, placed just inside the core at its pin,
# so that the top's port buffers form a strip along the south edge. This is
# done by hand because buffer_ports passes over inputs under case analysis.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set outer [$port getNet]
    if {$outer eq "NULL"} {
        continue
    }
    # The port keeps its net, so that a netlist names it as the port, and
    # the cells move to the inner net. The buffer's name has no brackets,
    # which parasitics files cannot match in an instance name, and differs
    # from the net's, since a netlist cannot give both one name.
    set name [$port getName]
    set inner [odb::dbNet_create $block port_$name]
    set master $buffer
    if {[info exists clock_port_buffers] && [dict exists $clock_port_buffers $name]} {
        set master [[ord::get_db] findMaster [dict get $clock_port_buffers $name]]
    }
    set cell [odb::dbInst_create $block $master port_buffer_[string map {[ _ ] {}} $name]]
    foreach iterm [$outer getITerms] {
        $iterm connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [$cell findITerm A] connect $outer
        [$cell findITerm Y] connect $inner
    } else {
        [$cell findITerm A] connect $inner
        [$cell findITerm Y] connect $outer
    }
    $cell setDoNotTouch 1
    lassign [$port getFirstPinLocation] found x y
    set x [expr {min(max($x, round($core_x0 * $dbu)), round($core_x1 * $dbu) - [$master getWidth])}]
    set y [expr {min(max($y, round($core_y0 * $dbu)), round($core_y1 * $dbu) - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr buffered
}
puts "port buffers: $buffered"

# electrical and setup repair at the real clock, before the trees are built
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# worst slack of each clock at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 1 > $build/reports/place_slack.txt
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/place_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_design_area >> $build/reports/place_slack.txt

save_stage 6_place
