tb/omx_tb_pkg.sv
tests/latency/omx_link_source.sv
tests/xcheck/omx_gate_watch.sv
tests/xcheck/omx_xcheck.sv
-y rtl
+libext+.sv
rtl/omx.sv
macros/fakeram_256x128.v
macros/fakeram7_256x32.v
macros/fakeregfile_128x64.v
