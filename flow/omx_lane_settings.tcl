# floorplan
set core_utilization 0.58
set core_aspect 1.156
set frozen_die {48.816 56.160}
set core_margin 1.08
set macro_halo 1.0
set pin_layer M5
set pin_pitch 0.192
set north_pin_pitch 0.48
set tap_distance 25

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6
# share of each layer's tracks that global routing keeps free
set route_adjustment {M2-M6 0.25}
set route_end_iterations 64

# placement
set place_density 0.66

# scan
set clock_roots {rx u_rx_clock_mux.u_mux core core_clk}
set chains {
    {0 rx scan_in[0] scan_out[0]}
    {1 core scan_in[1] scan_out[1]}
}
set chain_band 1.08

# clock tree
# The leaves drive 10 to 16 registers, for which BUFx12f is oversized: up to
# release 1.1.1 the builder took it for most leaves, and the lane's trees
# drew 0.417 mW. Without it they draw about 0.39 mW.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The rx_clk pin drives its port buffer, an LVT clock buffer rather than the
# signal ports' RVT BUFx2, and that buffer drives the rx mux. The builder's
# root buffer at each clock pin, a BUFx12f with the port buffer as its only
# load, is taken out: at rx_clk it added about 10 ps to every rx arrival,
# and the lane's largest supply drop sat on it (release 1.1.1: 1.3 mV on
# VSS), and at core_clk it drew power at the core clock rate.
set clock_port_buffers {rx_clk BUFx4_ASAP7_75t_L}
set unbuffered_clock_pins {rx_clk core_clk scan_clk}
set clock_max_skew 40
set clock_cluster_size 16
set clock_cluster_diameter 20

# capture pads: the first synchronizer stages of each crossing bus
set capture_pad_buses {
    rx_handshake u_elastic_buffer.u_rx_handshake.u_peer_sync.stage1*
    core_handshake u_elastic_buffer.u_core_handshake.u_peer_sync.stage1*
    status u_status_sync.stage1*
}
# the Gray pointers, padded on a test-mode path with a wider margin, since
# those pads cost the functional path nothing and the functional path is
# held from the hold repairs after routing
set capture_bypass_buses {
    read_pointer u_elastic_buffer.u_read_pointer_sync.stage1*
    write_pointer u_elastic_buffer.u_write_pointer_sync.stage1*
}
set capture_bypass_cell AOI22x1_ASAP7_75t_R
set capture_bypass_register SDFHx4_ASAP7_75t_R
set capture_select_cell INVx2_ASAP7_75t_R
set capture_bypass_margin 20
set capture_pad_ports {scan_out[0] scan_out[1]}
set capture_pad_cell BUFx2_ASAP7_75t_R
set capture_pad_margin 12
set capture_pad_stages 8

# repair
# The setup repairs from the clock tree on use no SLVT cell, though they may
# still swap a cell to LVT. In release 1.1.1 those on the routes took the
# lane's SLVT cells from 24 after the clock tree to 32, and in a trial with
# the margin below the one at the clock tree took them from 23 to 131.
set setup_barred_cells {*_ASAP7_75t_SL}
# The crossing-bound paths are the only ones under the ECO round's slack
# (release 1.1.1: core_clk's worst +149 ps), so the repairs before routing
# aim at it too, while they may still use every threshold voltage.
set setup_margin 90
set hold_margin 6

# ECO
# The lane's worst setup path is an elastic-buffer entry into the deskew
# FIFO under the 470 ps crossing bound, which the repairs before routing
# leave well above their margin. The ECO round on the extracted wires
# shortens it to this slack.
set eco_setup_margin 90
set eco_hold_margin 11

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

