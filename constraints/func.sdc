# Functional mode

# The flow names this folder when it reads a copy of the file elsewhere
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}

source [file join $constraints_dir period.sdc]
set hclk_period 2500
source [file join $constraints_dir clocks.sdc]

# Scan is off in functional use: the tester alone raises scan_en.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]
