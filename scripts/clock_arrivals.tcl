# Clock arrival at every clock pin of the core clock's flops and macros, as a table

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
source $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sinks: register clock pins that the core clock reaches, and every macro
# clock pin. Macros come back among the registers too, so we keep each pin once.
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set out [open $::env(CHECK_OUT) w]
puts $out "# parasitics $parasitics"
puts $out "# pin\tmaster\tlate_rise_ps\tearly_rise_ps"
dict for {name pin} $sinks {
  set inst [get_cells -of_objects $pin]
  puts $out [join [list $name [get_property $inst ref_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $out
puts "wrote [dict size $sinks] clock pins to $::env(CHECK_OUT)"
