include = ["signoff/omx.limits.toml", "signoff/omx_common.toml"]

# the patched RTL and testbench, as make applies eco/ to a copy of rtl/ and tb/
design = "$build/omx_eco/src/design.json"

# the build folder, which make passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/omx_eco/synth/omx.v"
def = "$build/omx_eco/11_final.def"
gds = "$build/omx_eco/omx.gds"

# The start is release 1.2.1's final top, rebuilt by make from the frozen
# RTL, constraints and stage scripts. The 16 new flops are new sinks of
# the core tree, on its existing leaves.
[frozen]
start = "$build/omx/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.idle_fill*", "u_builder.fill_copy*"]
reason = "the IDLE_FILL register and the builder's copy are new flops, clocked from existing free leaves of the core tree"

# The edit's own bounds, set from the planned edit before its first layout:
# 248 cells and up to 52 repair buffers; about 280 new nets, 193 start nets
# whose pins change and about 70 neighbours that the router moves, at the
# rate of release 1.2.1's own ECO round (63 for 408 changed nets).
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
