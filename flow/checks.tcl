source flow/common.tcl
load_stage 5_scan_stitch

set failures {}

# every endpoint constrained, every register clocked, no unbroken loop
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "check_setup reports unconstrained or unclocked points"
}

# every supply pin on its net, and each net one connected grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
# The cells are legalized here, for this check alone, so that their rails
# touch the grid as they will after detailed placement.
detailed_placement
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "$supply grid: $message"
    }
}

# macros placed whole inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend failures "[$macro getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$macro getName] is outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [$box overlaps [$other getBBox]] && [[$box intersect [$other getBBox]] area] > 0} {
            lappend failures "[$macro getName] overlaps [$other getName]"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
    }
    exit 1
}
puts "checks passed: constraints, supplies, [llength $macros] macros"
