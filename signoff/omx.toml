include = ["signoff/omx.limits.toml", "signoff/omx_common.toml"]
design = "design.json"

# the build folder, which make signoff passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/omx/synth/omx.v"
def = "$build/omx/11_final.def"
gds = "$build/omx/omx.gds"
