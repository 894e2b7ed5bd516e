set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set parameters {}
set boxes {}
set box_libs {}
set rtl_dir rtl
foreach word [lrange $argv 3 end] {
    lassign [split $word =] key value
    switch -- $key {
        box     { lappend boxes $value }
        lib     { lappend box_libs $value }
        rtl     { set rtl_dir $value }
        default { lappend parameters $key=$value }
    }
}
file mkdir $out

set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# The slow corner's cells come first, because the first library sets the
# units (ps and fF). The macros' own views are in ns and pF.
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs

# macros and hardened blocks last
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    if {$top eq "omx"} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
foreach lib $box_libs {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 has no scan twin, the scan flops are swapped in after the
# floorplan, and clock gates come only from the RTL's wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDF* ICG* DHL* DLL*}

# registers as written, so that each keeps its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set read_options [list -top $top -library_dir $rtl_dir]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $rtl_dir/$top.sv

read_sdc -read_dir /opt/signoff $sdc

# clock muxes and clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical {*.u_mux *.u_select_inv *.u_gate}]

synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
