# Hand-off views of the routed block, one corner or one mode a session

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set task $::env(HANDOFF_TASK)

# Libraries of this corner alone
# With several corners loaded, every timing model takes the slow corner's
# clock-to-output, which would hide hold at the top.
set corner_libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
foreach library [dict get $corner_libraries $corner] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints of the routed tree
# The mode files find what they source through CONSTRAINTS_DIR, so the views
# can read a copy whose ports file has no driving cell.
set sdc $::env(HANDOFF_SDC)
set ::env(CONSTRAINTS_DIR) [file dirname [file normalize $sdc]]
set ::clock_tree_built 1
read_sdc $sdc

# One mode's constraints, flattened
if {$task eq "constraints"} {
  write_sdc -digits 4 $out/vpu_$::env(HANDOFF_MODE).sdc
  exit
}

# Timing model
# write_timing_model would count an input driver into every arc, so the views'
# constraints leave set_driving_cell out and the top adds its own drivers.
write_timing_model -library_name vpu_$corner -cell_name vpu $out/vpu_$corner.lib

# Clock report of the flow
source $::env(FLOW_DIR)/zones.tcl
source $::env(FLOW_DIR)/clock_report.tcl
write_clock_report $out/vpu_clock_$corner.txt

# Insertion delay and skew by group, the flops as one group
set group_arrivals [dict create]
foreach sink [clock_sinks] {
  lassign $sink iterm arrival
  set inst [$iterm getInst]
  set group flops
  foreach {name master pattern} $macro_groups {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set group $name
      break
    }
  }
  dict lappend group_arrivals $group $arrival
}
set report [open $out/vpu_clock_$corner.txt a]
puts $report "\n$corner corner, clk sinks by group"
foreach group {flops banks store firmware scaling} {
  set arrivals [dict get $group_arrivals $group]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%-9s %5d pins, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $group [llength $arrivals] $earliest $latest [mean $arrivals] [expr {$latest - $earliest}]]
}

# Port reference of each clock
# The port budgets count from the register nearest the mean clock arrival,
# which the top cannot name, so we give its early and late arrival as numbers.
# Input -max and output -min delays count from the late one and the others
# from the early one, as -reference_pin does within the block.
puts $report "\n$corner corner, port reference of each clock"
foreach clock {clk hclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "no reference register for $clock: $words"
  }
  set pin [lindex $words 3]
  puts $report [format "port reference %s: %s, early %.2f ps, late %.2f ps" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $report

# Abstract, the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vpu.lef
}
