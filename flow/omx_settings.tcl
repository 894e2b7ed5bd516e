# floorplan
set core_utilization 0.52
set frozen_die {303.696 160.920}
set core_margin 2.16
set buffer_strip 4.32
set lane_west_gap 6.0
set lane_channel 12.0
set output_column 45.0
set bank_channel 16.0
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
set main_strap_pitch 7.2
# M9 straps at the layer's widest (2.0 um), 1.6 um apart within a pair, so
# that each keeps the 1.0 um that wide M9 needs from its neighbours. The
# VDD straps keep their centre lines and the VSS straps move 1.0 um west,
# so every bump pad still meets as many straps of its net. Only M9 and its
# V8 cuts change, so no routing layer does. With the grid drawn this way on
# release 1.1.2's layout, the sign-off command's solver put the worst VSS
# drop at 13.511 mV against 13.616 mV, and the worst VDD drop at 8.47 mV
# against 9.33 mV.
set m9_strap_width 2.0
set m9_strap_spacing 1.6
set m9_strap_offset 1.0
set m5_stack_rows 2

# routing
set signal_layers M2-M7
set clock_layers M5-M7
# Share of each layer's tracks that global routing keeps free. M2 and M3
# carry the cells' pin access beside the rails and keep the most. M6 is the
# only horizontal layer over the SRAMs, and the supply stacks' pads are
# already taken out of its capacity under every M8 strap, so it keeps the
# least.
set route_adjustment {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.15}
set route_end_iterations 64

# placement
set place_density 0.62
# most that cells may fill of the strip above the lane row, in percent
set channel_density 25
# cell-free margin beside and above each lane's north pins, um
set pin_keepout 1.89

# scan
set clock_roots {core u_core_clock_mux.u_mux}
set chains {
    {8 core scan_in[8] scan_out[8]}
    {9 core scan_in[9] scan_out[9]}
    {10 core scan_in[10] scan_out[10]}
    {11 core scan_in[11] scan_out[11]}
}
set chain_band 2.16

# Copies of each register-group gate, one for each cluster of its flops.
# ICGx8DC, the strongest gate cell, gives a 45 ps edge at SS at about
# 27 fF; 16 flops (0.45 fF each) and the wire of a 40 um cluster (about
# 110 um at 0.15 fF/um) load it with about 24 fF.
set gate_cluster_size 16
set gate_cluster_span 40

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set gate_cells {}
foreach size {2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {
    lappend gate_cells ICGx${size}_ASAP7_75t_R ICGx${size}_ASAP7_75t_L
}
# The builder's root buffer at each rx_clk port drives only the port's own
# buffer (release 1.1.1: 6.5 uW each). They come out in the ECO round, since
# taken out at the tree they moved the layout after it, and a trial then
# missed its capture balance.
set routed_unbuffered_clock_pins {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
# The bound holds the tree's own skew and its reserve for routing. At 60 ps
# the tree had room for skew on purpose, and the flat core skew moved from
# 41.3 to 51.8 ps between two builds; at 40 ps it has none.
set clock_max_skew 40
# The builder aims the leaves at 37.5 ps where the rows have room and eases
# them to 45 ps where they lack it, so the tree's size moved between builds
# (358 to 523 buffers, 3.12 to 3.54 mW). Under this clock-path slew limit
# it aims at 45 ps everywhere.
set clock_path_slew_limit 58.5
set lane_clock_pins u_lane*/core_clk
set lane_clock_leaf_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lane_clock_pin_buffer BUFx8_ASAP7_75t_L
set lane_clock_pin_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# An SRAM clock pin's buffer keeps the pin's edge at or under 40 ps at SS.
set sram_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_feed_tolerance 5
# a feed counts as one that can bring a macro to the registers' mean when
# the mean lies within this many ps of the arrivals that its cells give
set sram_feed_window 15
# gates within this reach share a feed: a bank pair's lie 2 um apart, the
# pairs 54 um and the regfiles and the calendar up to 49 um
set sram_feed_span 30
set clock_late_derate 1.05

# Leaves after the builder: a feed within this reach in um, at most this
# many more leaves on one feed, and a step in drive where a leaf's flops
# still lie more than the tolerance in ps from the registers' mean, within
# a slew in ps. The steps in drive keep the cell's input load, so that a
# leaf's new cell does not move the others on its feed: the gate cells
# with 2.1 fF at CLK, from the slowest to the fastest at a cluster's load.
set leaf_balance_reach 30
set leaf_balance_loads 2
set leaf_balance_tolerance 4.0
set leaf_balance_slew 50
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set leaf_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30

# scan_clk branch to the lanes, grown stage by stage in scan_capture
set scan_branch_pins u_lane*/scan_clk
set scan_branch_head BUFx16f_ASAP7_75t_L
set scan_branch_driver BUFx12f_ASAP7_75t_L
# sizes that the ECO round may give a lane's branch driver
set scan_branch_drivers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set scan_branch_delay BUFx2_ASAP7_75t_L
set scan_branch_stages 20
# first estimate of one stage's delay in ps, before a change measures it
set scan_branch_stage_delay {SS 15.0 FF 7.0}

# repair
# Without skew on purpose the top's setup rests on the repairs, which keep
# this margin before routing and eco_setup_margin in the ECO round.
set setup_margin 30
set hold_margin 4

# ECO
# Hold keeps 12 ps on the extracted wires: with 3 ps the top's worst hold
# path (a scan input in u_config) ended at 9.6 ps in the sign-off, and only
# four of the top's endpoints lie under 12 ps at FF. The ECO also times
# scan_en in capture under its budget, since the flop of the core reset
# trunk takes scan_en straight from its port buffer.
set eco_setup_margin 45
set eco_hold_margin 12
set eco_time_scan_enable 1
# buffer before clock pins over the clock-path slew limit whose net's
# driver is at the strongest cell already
set eco_clock_buffer BUFx8_ASAP7_75t_L

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
