include = "signoff/omx_lane.limits.toml"
design = "designs/omx_lane.json"

# memories of the top, which the lane's bench runs around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the build folder, which make signoff passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/omx_lane/synth/omx_lane.v"
def = "$build/omx_lane/11_final.def"
gds = "$build/omx_lane/omx_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/omx_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/omx_lane_scan_shift.sdc"]

# the capture pulse, under the top's clock budget of each corner
[[mode]]
name = "scan_capture"
sdc = ["constraints/omx_lane_scan_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# In scan_capture the top's scan_clk reaches the core_clk pin by the core
# tree and is a clock of its own there, held to the scan_clk entry's limits.
[[timing.clock]]
name = "scan_clk_core"
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets of the lane, derived from the top's
[[timing.port]]
name = "*"
modes = ["func", "scan_shift", "scan_capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "dsk_pop"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "dsk_flush"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "dsk_*"
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.376]

# In shift the tester holds the top's signal inputs, which reach the
# lane's rx_data pins, until 1 ns after each edge; the scan inputs and the
# inputs from the top's registers keep a hold budget of 0.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "core_reset"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dsk_pop"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dsk_flush"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

# In the capture cycle the tester holds the top's signal inputs, which
# reach the lane's rx_data and scan_in pins, until 1 ns after the edge;
# the inputs from the top's registers keep a hold budget of 0.
[[timing.port]]
name = "*"
modes = ["scan_capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "core_reset"
modes = ["scan_capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dsk_pop"
modes = ["scan_capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dsk_flush"
modes = ["scan_capture"]
input_ns = [0.0, 4.0]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_pointer_gray", "u_elastic_buffer.read_pointer_gray"]
reason = "Gray pointers of the elastic buffer, each bit into a two-flop omx_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_rx_handshake.request", "u_elastic_buffer.u_rx_handshake.acknowledge", "u_elastic_buffer.u_core_handshake.request", "u_elastic_buffer.u_core_handshake.acknowledge"]
gated_by = ["rx_reset", "u_rx_reset_sync.u_stage2"]
reason = "four-phase reset handshake of the elastic buffer, whose levels are held until the other side answers; the rx acknowledge is gated by the lane reset, which pulls it low at its assertion and releases only after the acknowledge register has been cleared, so the gate can end a level early, with the outcome of a reset one rx edge sooner, and never raises it"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_block_lock.block_lock", "u_rx.u_marker_lock.marker_lock", "u_rx.u_marker_lock.lane_id"]
reason = "lock state and lane number, levels that change only on lock and loss of lock"

[[crossing]]
scheme = "synchroniser"
from = ["bip_toggle", "u_elastic_buffer.overflow_toggle"]
gated_by = ["rx_reset", "u_rx_reset_sync.u_stage2"]
reason = "event toggles that change at most every second rx cycle, so each level lasts at least 2.408 ns, longer than two core cycles (1.882 ns), and every change passes the two stages; the core side compares each with its last value and keeps a sticky overflow flag or counts the BIP change; the BIP toggle is gated by the lane reset, which pulls it to its reset value at its assertion and releases only after the toggle register has been cleared, so a level can end early, with the outcome of a reset one rx edge sooner"

[[crossing]]
scheme = "reset"
from = ["rx_reset", "u_rx_reset_sync.u_stage2"]
to = ["u_elastic_buffer.u_core_handshake.u_peer_sync.stage1[0]", "u_status_sync.stage1[2]"]
reason = "the lane reset gates the rx acknowledge and the BIP toggle, so that both read as reset from the reset's assertion on, also while rx_clk is stopped, and reaches the core domain only through those bits' two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].value"]
reason = "elastic buffer entries, read in the core domain only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.u_stage1", "u_rx_reset_sync.u_stage2"]
reason = "asynchronous assertion at the lane pin, released through the two-flop reset synchronizer"
