set build $::env(LEVEL_DIR)
set lane_build [file join [file dirname $build] omx_lane]
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# cells and SRAMs at one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The lane is linked as its own routed netlist, not as its timing view, and
# keeps its hierarchy so that its parasitics can be read under each copy.
read_verilog $lane_build/11_final.v
read_verilog $build/11_final.v
link_design -hier omx
read_spef $build/omx.spef
foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $lane_build/omx_lane.spef
}

# every driver with a load must have its parasitics
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "unannotated driver $name is not a pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics: $name"
        incr unannotated
    }
}
if {$unannotated} {
    error "$unannotated loaded drivers have no parasitics"
}

# The lane's crossings are constrained inside the lane, so its own crossing
# file is read again here and applies to all four copies. In scan_capture
# both sides of every crossing run on scan_clk and every path is timed.
set clock_tree_built 1
read_sdc constraints/omx_$mode.sdc
if {$mode in {func scan_shift}} {
    source constraints/omx_lane_crossings.sdc
}
set_propagated_clock [all_clocks]
