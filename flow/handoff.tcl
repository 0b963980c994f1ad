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

# Span of one pin group in a Liberty text, from its name to its closing brace
proc pin_group_span {text pin} {
  set head "pin(\"$pin\") \{"
  set start [string first $head $text]
  if {$start < 0 || [string last $head $text] != $start} {
    error "the timing model has no single pin group for $pin"
  }
  set depth 0
  for {set index [expr {$start + [string length $head] - 1}]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "the pin group for $pin has no end"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Timing model
# write_timing_model would count an input driver into every arc, so the views'
# constraints leave set_driving_cell out and the top adds its own drivers.
set model_draft $::env(OBJECTS_DIR)/vpu_${corner}_draft.lib
write_timing_model -library_name vpu_$corner -cell_name vpu $model_draft

# rst_n checks without clock latency
# The block bounds rst_n to one core period with clock latency ignored.
# write_timing_model keeps no exception: it turns each such path into a setup
# check against clk and takes the synchronizer's clock arrival off it, so the
# top read rst_n by that arrival optimistic. We write the model once more with
# zero latency at the clock pins of those checks, which leaves their slew as
# routed, and take rst_n's pin group from it.
set reset_clock_pins {}
foreach path_end [find_timing_paths -from [get_ports rst_n] -group_path_count 100 -endpoint_path_count 1] {
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin eq ""} {
    error "rst_n reaches [get_full_name [get_property $path_end endpoint]], which no clock checks"
  }
  puts [format "rst_n check at %s: clock arrival %.2f ps early, %.2f ps late, left out of the model" \
    [get_full_name [get_property $path_end endpoint]] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
  lappend reset_clock_pins $clock_pin
}
if {[llength $reset_clock_pins] == 0} {
  error "no timed path from rst_n"
}
set reset_draft $::env(OBJECTS_DIR)/vpu_${corner}_reset.lib
set_clock_latency 0 $reset_clock_pins
write_timing_model -library_name vpu_$corner -cell_name vpu $reset_draft
unset_clock_latency $reset_clock_pins

set model [read_text $model_draft]
set reset_model [read_text $reset_draft]
lassign [pin_group_span $model rst_n] first last
lassign [pin_group_span $reset_model rst_n] reset_first reset_last
set channel [open $out/vpu_$corner.lib w]
puts -nonewline $channel [string replace $model $first $last [string range $reset_model $reset_first $reset_last]]
close $channel
file delete $model_draft $reset_draft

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
