# floorplan
set core_utilization 0.52
set core_margin 2.16
set buffer_strip 4.32
set lane_west_gap 6.0
set lane_channel 12.0
set output_column 45.0
set bank_channel 12.0
set macro_gap 4.0
set builder_width 30.0
set macro_halo 2.0
set pin_layer M5
set pin_pitch 0.192
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set main_strap_width 1.6
set main_strap_pitch 21.6

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62

# scan
set clock_roots {core u_core_clock_mux.u_mux}
set chains {
    {8 core scan_in[8] scan_out[8]}
    {9 core scan_in[9] scan_out[9]}
    {10 core scan_in[10] scan_out[10]}
    {11 core scan_in[11] scan_out[11]}
}
set chain_band 2.16
