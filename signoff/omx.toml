include = ["signoff/omx.limits.toml", "signoff/omx_common.toml"]
design = "$design"

# the build folder, which make passes as -D build=..., and the design
# file, which a copy with a deliberate bug replaces
[vars]
build = "build"
design = "design.json"

[files]
synth = "$build/omx/synth/omx.v"
def = "$build/omx/11_final.def"
gds = "$build/omx/omx.gds"
