# What the implementation flow reads: functional clocks with scan_en left free

# The flow names this folder when it reads a copy of the file elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

source [file join $constraints_dir period.sdc]
set hclk_period 2500
source [file join $constraints_dir clocks.sdc]

# scan_en has no case analysis here, so that the shift paths get hold repair
# at the functional clocks and the registers behind the clock gates stay timed.
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]

# scan_en counts from clk, so its paths to the hclk registers would fall under
# the clk to hclk crossing bound. The port only changes while both clocks run
# in phase, so these paths get one core period from the port, as its paths to
# the clk registers have.
set_max_delay $clk_period -from [get_ports scan_en] -to [get_clocks hclk]
