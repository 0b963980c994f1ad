# Core clock period in ps, the one figure that tells the speed grades apart:
# 800 for the 1.25 GHz grade and 889 for the 1.125 GHz part. The flow, the
# views and sign-off set it; a session without it stops here rather than time
# the block at a guessed clock.
if {![info exists ::env(VPU_CLK_PERIOD)]} {
  error "VPU_CLK_PERIOD is not set: 800 or 889 ps"
}
set clk_period $::env(VPU_CLK_PERIOD)
