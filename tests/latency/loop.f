tests/latency/omx_choice_probe.sv
tests/latency/omx_loop.sv
-y rtl
+libext+.sv
rtl/omx_queue.sv
rtl/omx_frame_buffer.sv
macros/fakeram_256x128.v
macros/fakeram7_256x32.v
macros/fakeregfile_128x64.v
