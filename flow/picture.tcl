set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "omx"} {
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    read_lef $::env(LANE_VIEWS_DIR)/$::env(LANE_VIEW).lef
}
read_def $::env(LAYOUT)

# the supply straps would hide the cells, so they are left out of the picture
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
if {![info exists ::env(MARK)]} {
    save_image -width 1200 $::env(IMAGE)
    exit
}

# Cells named by the patterns in MARK are highlighted and crossed, since a
# cell is far below a pixel of the whole layout. The signal wires are
# hidden so that the marks show. Highlights need the viewer (openroad -gui).
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(MARK) {
        if {[string match $pattern $name]} {
            gui::highlight_inst $name 0
            set box [$inst getBBox]
            gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $scale}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $scale}] + center white 18
            incr marked
            break
        }
    }
}
puts "cells marked: $marked ($::env(MARK))"
if {!$marked} {
    error "no cell matches $::env(MARK)"
}
gui::set_display_controls "Nets/*" visible false

set die [$block getDieArea]
set margin [expr {0.02 * ([$die xMax] - [$die xMin])}]
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
                          [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] {
    expr {$value / $scale}
}]
save_image -area $area -width 1200 $::env(IMAGE)
