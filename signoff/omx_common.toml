[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/omx_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/omx_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/omx_scan_capture.sdc"]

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

# The top's power at TT on the workload, the aim of the clock gates. The
# macros' share of the saving rests on their typical-only views, whose
# clock energy has no enable condition, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 60.0

# budgets of the ports that the locked limits leave open
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]

# In shift the tester holds the signal inputs until 1 ns after each edge,
# and in the capture cycle every input.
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
name = "*"
modes = ["scan_capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "asynchronous assertion at the pin, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "asynchronous lane reset into the lane's own reset synchronizer, which the lane's sign-off checks"

# supply feed points of the flip-chip bump array over the M9 straps, from scripts/bump_sources.py
[power]
sources.VDD = [["M9", 13.960, 34.840], ["M9", 13.960, 36.840], ["M9", 13.960, 38.840], ["M9", 13.960, 40.840], ["M9", 13.960, 42.840], ["M9", 13.960, 44.840], ["M9", 13.960, 46.840], ["M9", 13.960, 48.840], ["M9", 6.760, 34.840], ["M9", 6.760, 36.840], ["M9", 6.760, 38.840], ["M9", 6.760, 40.840], ["M9", 6.760, 42.840], ["M9", 6.760, 44.840], ["M9", 6.760, 46.840], ["M9", 6.760, 48.840], ["M9", 114.760, 34.840], ["M9", 114.760, 36.840], ["M9", 114.760, 38.840], ["M9", 114.760, 40.840], ["M9", 114.760, 42.840], ["M9", 114.760, 44.840], ["M9", 114.760, 46.840], ["M9", 114.760, 48.840], ["M9", 107.560, 34.840], ["M9", 107.560, 36.840], ["M9", 107.560, 38.840], ["M9", 107.560, 40.840], ["M9", 107.560, 42.840], ["M9", 107.560, 44.840], ["M9", 107.560, 46.840], ["M9", 107.560, 48.840], ["M9", 100.360, 34.840], ["M9", 100.360, 36.840], ["M9", 100.360, 38.840], ["M9", 100.360, 40.840], ["M9", 100.360, 42.840], ["M9", 100.360, 44.840], ["M9", 100.360, 46.840], ["M9", 100.360, 48.840], ["M9", 215.560, 34.840], ["M9", 215.560, 36.840], ["M9", 215.560, 38.840], ["M9", 215.560, 40.840], ["M9", 215.560, 42.840], ["M9", 215.560, 44.840], ["M9", 215.560, 46.840], ["M9", 215.560, 48.840], ["M9", 208.360, 34.840], ["M9", 208.360, 36.840], ["M9", 208.360, 38.840], ["M9", 208.360, 40.840], ["M9", 208.360, 42.840], ["M9", 208.360, 44.840], ["M9", 208.360, 46.840], ["M9", 208.360, 48.840], ["M9", 201.160, 34.840], ["M9", 201.160, 36.840], ["M9", 201.160, 38.840], ["M9", 201.160, 40.840], ["M9", 201.160, 42.840], ["M9", 201.160, 44.840], ["M9", 201.160, 46.840], ["M9", 201.160, 48.840], ["M9", 64.360, 84.840], ["M9", 64.360, 86.840], ["M9", 64.360, 88.840], ["M9", 64.360, 90.840], ["M9", 64.360, 92.840], ["M9", 64.360, 94.840], ["M9", 64.360, 96.840], ["M9", 64.360, 98.840], ["M9", 57.160, 84.840], ["M9", 57.160, 86.840], ["M9", 57.160, 88.840], ["M9", 57.160, 90.840], ["M9", 57.160, 92.840], ["M9", 57.160, 94.840], ["M9", 57.160, 96.840], ["M9", 57.160, 98.840], ["M9", 165.160, 84.840], ["M9", 165.160, 86.840], ["M9", 165.160, 88.840], ["M9", 165.160, 90.840], ["M9", 165.160, 92.840], ["M9", 165.160, 94.840], ["M9", 165.160, 96.840], ["M9", 165.160, 98.840], ["M9", 157.960, 84.840], ["M9", 157.960, 86.840], ["M9", 157.960, 88.840], ["M9", 157.960, 90.840], ["M9", 157.960, 92.840], ["M9", 157.960, 94.840], ["M9", 157.960, 96.840], ["M9", 157.960, 98.840], ["M9", 150.760, 84.840], ["M9", 150.760, 86.840], ["M9", 150.760, 88.840], ["M9", 150.760, 90.840], ["M9", 150.760, 92.840], ["M9", 150.760, 94.840], ["M9", 150.760, 96.840], ["M9", 150.760, 98.840], ["M9", 265.960, 84.840], ["M9", 265.960, 86.840], ["M9", 265.960, 88.840], ["M9", 265.960, 90.840], ["M9", 265.960, 92.840], ["M9", 265.960, 94.840], ["M9", 265.960, 96.840], ["M9", 265.960, 98.840], ["M9", 258.760, 84.840], ["M9", 258.760, 86.840], ["M9", 258.760, 88.840], ["M9", 258.760, 90.840], ["M9", 258.760, 92.840], ["M9", 258.760, 94.840], ["M9", 258.760, 96.840], ["M9", 258.760, 98.840], ["M9", 251.560, 84.840], ["M9", 251.560, 86.840], ["M9", 251.560, 88.840], ["M9", 251.560, 90.840], ["M9", 251.560, 92.840], ["M9", 251.560, 94.840], ["M9", 251.560, 96.840], ["M9", 251.560, 98.840], ["M9", 13.960, 134.840], ["M9", 13.960, 136.840], ["M9", 13.960, 138.840], ["M9", 13.960, 140.840], ["M9", 13.960, 142.840], ["M9", 13.960, 144.840], ["M9", 13.960, 146.840], ["M9", 13.960, 148.840], ["M9", 6.760, 134.840], ["M9", 6.760, 136.840], ["M9", 6.760, 138.840], ["M9", 6.760, 140.840], ["M9", 6.760, 142.840], ["M9", 6.760, 144.840], ["M9", 6.760, 146.840], ["M9", 6.760, 148.840], ["M9", 114.760, 134.840], ["M9", 114.760, 136.840], ["M9", 114.760, 138.840], ["M9", 114.760, 140.840], ["M9", 114.760, 142.840], ["M9", 114.760, 144.840], ["M9", 114.760, 146.840], ["M9", 114.760, 148.840], ["M9", 107.560, 134.840], ["M9", 107.560, 136.840], ["M9", 107.560, 138.840], ["M9", 107.560, 140.840], ["M9", 107.560, 142.840], ["M9", 107.560, 144.840], ["M9", 107.560, 146.840], ["M9", 107.560, 148.840], ["M9", 100.360, 134.840], ["M9", 100.360, 136.840], ["M9", 100.360, 138.840], ["M9", 100.360, 140.840], ["M9", 100.360, 142.840], ["M9", 100.360, 144.840], ["M9", 100.360, 146.840], ["M9", 100.360, 148.840], ["M9", 215.560, 134.840], ["M9", 215.560, 136.840], ["M9", 215.560, 138.840], ["M9", 215.560, 140.840], ["M9", 215.560, 142.840], ["M9", 215.560, 144.840], ["M9", 215.560, 146.840], ["M9", 215.560, 148.840], ["M9", 208.360, 134.840], ["M9", 208.360, 136.840], ["M9", 208.360, 138.840], ["M9", 208.360, 140.840], ["M9", 208.360, 142.840], ["M9", 208.360, 144.840], ["M9", 208.360, 146.840], ["M9", 208.360, 148.840], ["M9", 201.160, 134.840], ["M9", 201.160, 136.840], ["M9", 201.160, 138.840], ["M9", 201.160, 140.840], ["M9", 201.160, 142.840], ["M9", 201.160, 144.840], ["M9", 201.160, 146.840], ["M9", 201.160, 148.840]]
sources.VSS = [["M9", 60.760, 34.840], ["M9", 60.760, 36.840], ["M9", 60.760, 38.840], ["M9", 60.760, 40.840], ["M9", 60.760, 42.840], ["M9", 60.760, 44.840], ["M9", 60.760, 46.840], ["M9", 60.760, 48.840], ["M9", 53.560, 34.840], ["M9", 53.560, 36.840], ["M9", 53.560, 38.840], ["M9", 53.560, 40.840], ["M9", 53.560, 42.840], ["M9", 53.560, 44.840], ["M9", 53.560, 46.840], ["M9", 53.560, 48.840], ["M9", 161.560, 34.840], ["M9", 161.560, 36.840], ["M9", 161.560, 38.840], ["M9", 161.560, 40.840], ["M9", 161.560, 42.840], ["M9", 161.560, 44.840], ["M9", 161.560, 46.840], ["M9", 161.560, 48.840], ["M9", 154.360, 34.840], ["M9", 154.360, 36.840], ["M9", 154.360, 38.840], ["M9", 154.360, 40.840], ["M9", 154.360, 42.840], ["M9", 154.360, 44.840], ["M9", 154.360, 46.840], ["M9", 154.360, 48.840], ["M9", 262.360, 34.840], ["M9", 262.360, 36.840], ["M9", 262.360, 38.840], ["M9", 262.360, 40.840], ["M9", 262.360, 42.840], ["M9", 262.360, 44.840], ["M9", 262.360, 46.840], ["M9", 262.360, 48.840], ["M9", 255.160, 34.840], ["M9", 255.160, 36.840], ["M9", 255.160, 38.840], ["M9", 255.160, 40.840], ["M9", 255.160, 42.840], ["M9", 255.160, 44.840], ["M9", 255.160, 46.840], ["M9", 255.160, 48.840], ["M9", 10.360, 84.840], ["M9", 10.360, 86.840], ["M9", 10.360, 88.840], ["M9", 10.360, 90.840], ["M9", 10.360, 92.840], ["M9", 10.360, 94.840], ["M9", 10.360, 96.840], ["M9", 10.360, 98.840], ["M9", 3.160, 84.840], ["M9", 3.160, 86.840], ["M9", 3.160, 88.840], ["M9", 3.160, 90.840], ["M9", 3.160, 92.840], ["M9", 3.160, 94.840], ["M9", 3.160, 96.840], ["M9", 3.160, 98.840], ["M9", 111.160, 84.840], ["M9", 111.160, 86.840], ["M9", 111.160, 88.840], ["M9", 111.160, 90.840], ["M9", 111.160, 92.840], ["M9", 111.160, 94.840], ["M9", 111.160, 96.840], ["M9", 111.160, 98.840], ["M9", 103.960, 84.840], ["M9", 103.960, 86.840], ["M9", 103.960, 88.840], ["M9", 103.960, 90.840], ["M9", 103.960, 92.840], ["M9", 103.960, 94.840], ["M9", 103.960, 96.840], ["M9", 103.960, 98.840], ["M9", 211.960, 84.840], ["M9", 211.960, 86.840], ["M9", 211.960, 88.840], ["M9", 211.960, 90.840], ["M9", 211.960, 92.840], ["M9", 211.960, 94.840], ["M9", 211.960, 96.840], ["M9", 211.960, 98.840], ["M9", 204.760, 84.840], ["M9", 204.760, 86.840], ["M9", 204.760, 88.840], ["M9", 204.760, 90.840], ["M9", 204.760, 92.840], ["M9", 204.760, 94.840], ["M9", 204.760, 96.840], ["M9", 204.760, 98.840], ["M9", 60.760, 134.840], ["M9", 60.760, 136.840], ["M9", 60.760, 138.840], ["M9", 60.760, 140.840], ["M9", 60.760, 142.840], ["M9", 60.760, 144.840], ["M9", 60.760, 146.840], ["M9", 60.760, 148.840], ["M9", 53.560, 134.840], ["M9", 53.560, 136.840], ["M9", 53.560, 138.840], ["M9", 53.560, 140.840], ["M9", 53.560, 142.840], ["M9", 53.560, 144.840], ["M9", 53.560, 146.840], ["M9", 53.560, 148.840], ["M9", 161.560, 134.840], ["M9", 161.560, 136.840], ["M9", 161.560, 138.840], ["M9", 161.560, 140.840], ["M9", 161.560, 142.840], ["M9", 161.560, 144.840], ["M9", 161.560, 146.840], ["M9", 161.560, 148.840], ["M9", 154.360, 134.840], ["M9", 154.360, 136.840], ["M9", 154.360, 138.840], ["M9", 154.360, 140.840], ["M9", 154.360, 142.840], ["M9", 154.360, 144.840], ["M9", 154.360, 146.840], ["M9", 154.360, 148.840], ["M9", 262.360, 134.840], ["M9", 262.360, 136.840], ["M9", 262.360, 138.840], ["M9", 262.360, 140.840], ["M9", 262.360, 142.840], ["M9", 262.360, 144.840], ["M9", 262.360, 146.840], ["M9", 262.360, 148.840], ["M9", 255.160, 134.840], ["M9", 255.160, 136.840], ["M9", 255.160, 138.840], ["M9", 255.160, 140.840], ["M9", 255.160, 142.840], ["M9", 255.160, 144.840], ["M9", 255.160, 146.840], ["M9", 255.160, 148.840]]
