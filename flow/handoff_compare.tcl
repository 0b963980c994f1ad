# Port timing of one side, the timing model at the top or the routed block, at one corner

set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_COMPARE_SIDE)
set sdc $::env(HANDOFF_COMPARE_SDC)
set report_path $::env(HANDOFF_COMPARE_REPORT)

# Design of this side
if {$side eq "top"} {
  read_liberty $::env(HANDOFF_COMPARE_MODEL)
  read_verilog $::env(HANDOFF_COMPARE_WRAPPER)
  link_design vpu_top
} elseif {$side eq "flat"} {
  set corner_libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
  foreach library [dict get $corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  error "HANDOFF_COMPARE_SIDE is top or flat, not $side"
}
read_sdc $sdc

# A port with no constrained path reads as none
proc port_time {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc worst {values pick} {
  set numbers [lsearch -all -inline -not -exact $values none]
  if {[llength $numbers] == 0} {
    return none
  }
  return [format %.2f [tcl::mathfunc::$pick {*}$numbers]]
}

# Slack and arrival of every port
set out [open $report_path w]
puts $out "session $side $corner [file tail $sdc]"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
  puts $out [format "port %s input %s %s" [get_full_name $port] [port_time $port slack_max] [port_time $port slack_min]]
  incr count
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_outputs]] {
  set late [worst [list [port_time $port arrival_max_rise] [port_time $port arrival_max_fall]] max]
  set early [worst [list [port_time $port arrival_min_rise] [port_time $port arrival_min_fall]] min]
  puts $out [format "port %s output %s %s %s %s" [get_full_name $port] \
    [port_time $port slack_max] [port_time $port slack_min] $early $late]
  incr count
}
puts $out "end $count ports"
close $out
