# The 2:1 derivative: the block's RTL in a second layout for a 2:1 floorplan
# slot, signed off at the specification's 889 ps. The power sources are the
# SoC's bumps over this outline, as written by scripts/power_sources.py from
# its own grid.
include = ["signoff/vpu-2to1.limits.toml", "signoff/vpu-2to1.power.toml", "signoff/vpu_common.toml"]
design = "design.json"

[vars]
build = "build/vpu-2to1"
clk_period = "889"

[files]
synth = "$build/synth/vpu.v"
def = "$build/final.def"
gds = "$build/final.gds"
