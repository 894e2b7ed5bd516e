# Only Gray pointers, handshake requests and status levels cross, each into
# an omx_sync first stage, and the elastic buffer's entries, which the core
# side reads only after their write pointer has crossed. Each path is held
# to half a core period, so that the bits of one bus arrive close together.
# In scan_shift both sides run on scan_clk through two trees, so the paths
# are named by their registers, not by their clocks. There scan_en holds
# every scan flop on SI and every clock gate open, so the D and ENA ends
# named here capture nothing, and dropping their hold check loses nothing.
# The scan shift simulation asserts this for each of these ends at every
# shift edge (no_capture_in_shift).
set crossing_bound 470

set rx_to_core_sync [get_pins -hierarchical {u_status_sync.stage1*/D u_elastic_buffer.u_write_pointer_sync.stage1*/D u_elastic_buffer.u_core_handshake.u_peer_sync.stage1*/D}]
set core_to_rx_sync [get_pins -hierarchical {u_elastic_buffer.u_read_pointer_sync.stage1*/D u_elastic_buffer.u_rx_handshake.u_peer_sync.stage1*/D}]
set buffer_entries [get_cells -hierarchical {u_elastic_buffer.g_entry*.value*}]
set fifo_ends [get_pins -hierarchical {u_deskew_fifo.*/D u_deskew_fifo.*/ENA}]

# synchronizer first stages, bounded for spread and not timed for hold
set_max_delay $crossing_bound -ignore_clock_latency -to $rx_to_core_sync
set_false_path -hold -to $rx_to_core_sync
set_max_delay $crossing_bound -ignore_clock_latency -to $core_to_rx_sync
set_false_path -hold -to $core_to_rx_sync

# entries read in the core domain after their pointer has crossed
set_max_delay $crossing_bound -ignore_clock_latency -from $buffer_entries -to $fifo_ends
set_false_path -hold -from $buffer_entries -to $fifo_ends
