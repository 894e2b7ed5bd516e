source flow/common.tcl
load_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

if {$level eq "omx_lane"} {
    # rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
    define_pdn_grid -name lane -voltage_domains Core -pins $supply_pin_layer
    add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.5
    add_pdn_connect -grid lane -layers {M1 M2}
    add_pdn_connect -grid lane -layers {M2 M5}
    add_pdn_connect -grid lane -layers {M5 M6}
} else {
    source flow/omx_grid.tcl
}
pdngen

save_stage 2_power_grid
