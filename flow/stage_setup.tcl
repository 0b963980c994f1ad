# Wire values and derates, read by every stage after its SDC

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# The SDC that the flow writes between stages leaves out the derates, so we
# take them again from the constraints' clock file.
set clock_file [open [file join $::env(CONSTRAINTS_DIR) clocks.sdc]]
foreach line [split [read $clock_file] \n] {
  if {[regexp {^\s*(set_timing_derate|set sram_cells)\s} $line]} {
    eval $line
  }
}
close $clock_file
