# Landing checks on the global placement, and its netlist for equivalence

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set reports $::env(REPORTS_DIR)
set faults {}

# Constraints, with every query that finds nothing an error
# The SDC's object queries only warn when a pattern matches nothing, so we
# read it with each query wrapped to stop on the first pattern that is empty.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc strict_query {command args} {
  set patterns {}
  set options {}
  set plain 1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend options $word [lindex $args [incr i]]
      if {$word eq "-of_objects"} {
        set plain 0
      }
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {$plain && "-quiet" ni $options} {
    foreach pattern $patterns {
      if {[llength [sdc_$command -quiet {*}$options $pattern]] == 0} {
        error "$command: '$pattern' matches nothing"
      }
    }
  }
  return [sdc_$command {*}$args]
}
foreach command $query_commands {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} strict_query $command
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend faults "constraints: $message"
}
foreach command $query_commands {
  interp alias {} ::$command {}
  rename ::sdc_$command ::$command
}
source $::env(LAYER_PARASITICS_FILE)

# Unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/3_checks_setup.txt
report_checks -unconstrained -path_delay max -format end -group_path_count 20 > $reports/3_checks_unconstrained.txt
set setup_file [open $reports/3_checks_setup.txt]
set setup_text [string trim [read $setup_file]]
close $setup_file

# Spare flops have their clock pins tied low, so the timer lists them as
# unclocked; we take them off that list, and the warning if nothing is left.
set groups {}
foreach line [split $setup_text \n] {
  if {[llength $groups] == 0 || [regexp {^\S} $line]} {
    lappend groups [list $line]
  } elseif {![regexp {^\s+spare_[A-Z]\d+_flop\d+/CLK$} $line]} {
    lset groups end [concat [lindex $groups end] [list $line]]
  }
}
set kept {}
foreach group $groups {
  if {[llength $group] > 1 || ![string match "*unclocked register/latch pins*" [lindex $group 0]]} {
    lappend kept [join $group \n]
  }
}
set setup_text [string trim [join $kept \n]]
if {$setup_text ne ""} {
  lappend faults "constraints leave gaps: [lindex [split $setup_text \n] 0]"
}

# Macros
# Standard cells are not yet legal after global placement, so of the faults
# that check_placement reports we keep those that name a macro.
set block [ord::get_db_block]
set placement_report $reports/3_checks_placement.json
file delete $placement_report
catch {check_placement -report_file_name $placement_report}
set placement_text ""
if {[file exists $placement_report]} {
  set placement_file [open $placement_report]
  set placement_text [read $placement_file]
  close $placement_file
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  set quoted [string map {\\ \\\\ \" \\\"} $name]
  if {[string first "\"name\": \"$quoted\"" $placement_text] >= 0} {
    lappend faults "macro $name has placement faults in [file tail $placement_report]"
  }
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $reports/3_checks_grid_$net.rpt} message]} {
    lappend faults "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$unconnected < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins of cells and macros are not on VDD or VSS"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "[llength $faults] landing checks failed on the global placement"
}
puts "Landing checks passed: constraints, macros and supplies."

# Netlist for the equivalence check, without taps
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_3_place_gp.v
