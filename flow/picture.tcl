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
save_image -width 1200 $::env(IMAGE)
