# Scan shift and capture, both clocks at 5 ns in phase from the tester

# The flow names this folder when it reads a copy of the file elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

# The functional core period bounds the crossings below
source [file join $constraints_dir period.sdc]
set core_period $clk_period

set clk_period 5000
set hclk_period 5000
source [file join $constraints_dir clocks.sdc]

# The tester holds rst_n released while it shifts and captures, so the
# asynchronous path into the reset synchroniser is idle in this mode.
set_case_analysis 1 [get_ports rst_n]

# scan_en is an input here, with the scan ports' budget from ports.sdc, since
# the tester toggles it between shift and capture at the shift clock.
source [file join $constraints_dir ports.sdc]

# Functional crossings in test
# clk and hclk are one clock here, so the chain 0 path from the last hclk
# register through the lockup latch, and scan_en into the hclk registers, are
# timed as synchronous paths. Capture pulses one clock at a time, so no
# functional path between the two sides launches and captures in the same
# test cycle. These paths keep their functional bound of one core period from
# the edge-triggered registers of each side, and no hold check. The lockup
# latch is level-sensitive and stays out of the list.
set hclk_launch [all_registers -clock hclk -edge_triggered -clock_pins]
set clk_launch [all_registers -clock clk -edge_triggered -clock_pins]
set_max_delay $core_period -ignore_clock_latency -from $hclk_launch -to [get_clocks clk]
# Capture never pulses both clocks together, see the comment above.
set_false_path -hold -from $hclk_launch -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $clk_launch -to [get_clocks hclk]
# Capture never pulses both clocks together, see the comment above.
set_false_path -hold -from $clk_launch -to [get_clocks hclk]
