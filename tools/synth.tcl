# Synthesis of the block at the slow corner, run by gatesyn from tools.mk

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Libraries, LVT first and macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_port_buffer BUFx2_ASAP7_75t_L

# Sources
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_SOURCES)

# Registers as written
# Sign-off pairs registers with the RTL by name, so none may be joined with
# an equal or constant twin, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit hierarchy
# The units stay as modules so that every cell name begins with its unit's
# instance path, which the floorplan and the zone reports read.
set_flatten_separator .
if {$::env(SYNTH_UNITS) ne ""} { set_keep_hierarchy {*}$::env(SYNTH_UNITS) }

# Only the clock gates that the RTL instantiates
set_clock_gating -off

# Port buffers and clock tree as the flow builds them
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# Constraints
# They source their neighbours and the sign-off helper. Each read_sdc opens one
# more folder to the files read then and later, so an empty file opens the
# helper's folder first.
set opener $out/open_folder.sdc
close [open $opener w]
foreach folder $::env(SYNTH_SDC_DIRS) {
  read_sdc -read_dir $folder $opener
}
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# The inner stages guide the equivalence check
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_design_area > $out/area.txt
report_checks -group_count 10 -format end > $out/paths.txt
report_checks -path_count 3 >> $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
