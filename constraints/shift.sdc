# Scan shift, both clocks at 5 ns in phase

# The flow names this folder when it reads a copy of the file elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

set clk_period 5000
set hclk_period 5000
source [file join $constraints_dir clocks.sdc]

# Shift holds scan_en at 1, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n released while it shifts, so the asynchronous path
# into the reset synchroniser is idle in this mode.
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints_dir ports.sdc]

# The functional crossings keep their bounds here. With scan_en at 1 the only
# path that the chains take between the clocks runs through the lockup latch
# at the end of the hclk registers, which holds for half a cycle.
source [file join $constraints_dir crossings.sdc]
