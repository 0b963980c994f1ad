# The block's 1.25 GHz speed grade: the same build as signoff/vpu.toml, timed
# with the core clock at 800 ps
include = ["signoff/vpu-1g25.limits.toml", "signoff/vpu.power.toml", "signoff/vpu_common.toml"]
design = "design.json"

[vars]
build = "build/flow"
clk_period = "800"

[files]
synth = "$build/synth/vpu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sustained workload runs the core clock at this grade's period
[power]
workload = "test=workload +period_ns=0.800"
