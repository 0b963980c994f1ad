# The block at release 1.2, an all-layer layout of revision 2 with its spare
# cells. The power sources are the SoC's bumps over the block, as written by
# scripts/power_sources.py from the grid's M9 straps.
include = ["signoff/vpu.limits.toml", "signoff/vpu.power.toml", "signoff/vpu_common.toml"]
design = "design.json"

[vars]
build = "build/flow"
clk_period = "889"

[files]
synth = "$build/synth/vpu.v"
def = "$build/final.def"
gds = "$build/final.gds"
