include = "signoff/omx.limits.toml"
design = "design.json"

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
synth = "$build/omx/synth/omx.v"
def = "$build/omx/11_final.def"
gds = "$build/omx/omx.gds"

[[mode]]
name = "func"
sdc = ["constraints/omx_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/omx_scan_shift.sdc"]

# the routed lane; its views count rx_clk from the mean arrival at its registers
[[macro]]
name = "omx_lane"
lef = "$build/omx_lane/views/omx_lane.lef"
gds = "$build/omx_lane/omx_lane.gds"
lib = { slow = "$build/omx_lane/views/omx_lane_ss.lib", typical = "$build/omx_lane/views/omx_lane_tt.lib", fast = "$build/omx_lane/views/omx_lane_ff.lib" }
report = "$build/signoff/omx_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# budgets of the ports that the locked limits leave open
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "asynchronous assertion at the pin, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_reset_trunk"]
reason = "test bypass of the reset synchronizer, which passes the pin only while test_mode is 1, and test_mode is 0 in func"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "asynchronous lane reset into the lane's own reset synchronizer, which the lane's sign-off checks"

# supply feed points of the flip-chip bump array over the M9 straps, from scripts/bump_sources.py
[power]
sources.VDD = [["M9", 28.360, 11.211], ["M9", 28.360, 16.544], ["M9", 28.360, 21.877], ["M9", 114.760, 11.211], ["M9", 114.760, 16.544], ["M9", 114.760, 21.877], ["M9", 222.760, 11.211], ["M9", 222.760, 16.544], ["M9", 222.760, 21.877], ["M9", 71.560, 61.211], ["M9", 71.560, 66.544], ["M9", 71.560, 71.877], ["M9", 265.960, 61.211], ["M9", 265.960, 66.544], ["M9", 265.960, 71.877], ["M9", 28.360, 111.211], ["M9", 28.360, 116.544], ["M9", 28.360, 121.877], ["M9", 114.760, 111.211], ["M9", 114.760, 116.544], ["M9", 114.760, 121.877], ["M9", 222.760, 111.211], ["M9", 222.760, 116.544], ["M9", 222.760, 121.877]]
sources.VSS = [["M9", 68.960, 11.211], ["M9", 68.960, 16.544], ["M9", 68.960, 21.877], ["M9", 176.960, 11.211], ["M9", 176.960, 16.544], ["M9", 176.960, 21.877], ["M9", 263.360, 11.211], ["M9", 263.360, 16.544], ["M9", 263.360, 21.877], ["M9", 25.760, 61.211], ["M9", 25.760, 66.544], ["M9", 25.760, 71.877], ["M9", 220.160, 61.211], ["M9", 220.160, 66.544], ["M9", 220.160, 71.877], ["M9", 68.960, 111.211], ["M9", 68.960, 116.544], ["M9", 68.960, 121.877], ["M9", 176.960, 111.211], ["M9", 176.960, 116.544], ["M9", 176.960, 121.877], ["M9", 263.360, 111.211], ["M9", 263.360, 116.544], ["M9", 263.360, 121.877]]
