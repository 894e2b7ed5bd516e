# rails on M1 and M2, straps on M5 and M7, main grid on M8 and M9
define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing 0.16 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $main_strap_width -spacing 1.0 -pitch $main_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $main_strap_pitch \
    -offset $m9_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each stack from an M5 strap to M8 leaves an M6 pad that cuts the
# horizontal M6 tracks under every M8 strap, the only horizontal layer over
# the SRAMs. Two rows of cuts, 78 nm apart for the V5 and V6 cut spacing,
# keep the pad to about 0.16 um, where six rows took 0.44 um and left the
# global route short of M6 tracks along the strap rows above the lanes and
# beside the banks' pins.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_stack_rows
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays break the cut spacing of V8.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps across the SRAMs' M4 supply bars
set macro_strap_width 0.312
set macro_strap_pitch 2.16
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} \
    -voltage_domains Core -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_stack_rows

# lanes, joined where the M7 straps cross their M6 supply pins
# V6 at the default pitch breaks the cut spacing of the kit's rules.
define_pdn_grid -name lanes -macro -cells omx_lane -voltage_domains Core -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
