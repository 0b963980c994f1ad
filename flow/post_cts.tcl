# Macro clock pins onto the regional trees, then timing repair at both corners

source $::env(FLOW_DIR)/zones.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/cell_report.tcl
global macro_clock_pins middle_y

# Constraints again, now with the port budgets taken from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Zones padded to the latest one
# The zone trees differ by up to 90 ps, mostly by the depth of the trees below
# their clock gates. We add a buffer behind an early zone's tap until it is
# within half a buffer of the latest zone. The target is that zone's mean
# before any padding: taken afresh each round, it rose with every buffer
# that overshot, and the late zones were padded too, 25 ps more insertion.
set pad_master BUFx12f_ASAP7_75t_SL
set pad_cells {}
set taps [get_cells clock_tap_*]
unset_dont_touch $taps
for {set round 0} {$round < 6} {incr round} {
  foreach name $zone_names {
    set flops {}
    foreach sink [tree_sinks [$block findNet clock_zone_$name]] {
      if {![[[[lindex $sink 0] getInst] getMaster] isBlock]} {
        lappend flops [lindex $sink 1]
      }
    }
    set zone_mean($name) [mean $flops]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[lmap name $zone_names {set zone_mean($name)}]]
  }
  set padded 0
  foreach name $zone_names {
    if {$latest - $zone_mean($name) < 7.0} {
      continue
    }
    set tap [$block findInst clock_tap_$name]
    set box [$tap getBBox]
    insert_buffer -net clock_zone_$name -buffer_cell $pad_master \
      -buffer_name clock_pad_$name -net_name clock_pad_${name}_out \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach iterm [[$block findNet clock_zone_$name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pad_cells [[$iterm getInst] getName]
      }
    }
    utl::info FLW 940 [format "Zone %s: %.1f ps ahead of the latest zone, one more buffer." $name [expr {$latest - $zone_mean($name)}]]
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
set_dont_touch $taps
if {[llength $pad_cells] > 0} {
  set_dont_touch [get_cells $pad_cells]
}

# Nets of the tree between the taps and the flops, with no clock gate above,
# the nets between the taps and their padding buffers among them
set tree_nets {}
set nets [lmap name $zone_names {[[$block findInst clock_tap_$name] findITerm Y] getNet}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_drivers {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net [pin_arrival $iterm] {*}[pin_place $iterm]]
      }
    }
  }
  return $found
}

# The candidate whose arrival is nearest the wanted one, first within 45 um of
# a point and farther only where no net near by comes within 10 ps; every
# micron away counts as 0.3 ps, so that the wires stay short.
proc nearest_in_time {candidates x y wanted} {
  foreach reach {45.0 90.0 1000.0} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival - $wanted) + 0.3 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best ne "" && abs([lindex $best 1] - $wanted) <= 10.0} {
      break
    }
  }
  return $best
}

# Each macro gets a buffer of its own beside its clock pins, fed from a tree
# net within reach that brings its pins about 30 ps ahead of the flops around
# it. A macro clock pin loads as much as 40 flops, so the buffer's delay is
# learnt: each round moves the buffer's input to an earlier net when the pins
# are late, and puts a small buffer in front of it when they are early.
# The buffers come from the trunk's procedures in the hook before the tree.

# The placement estimate reads the deep register trees about 20 ps early
# against extraction, and the short macro branches hardly at all, so we aim
# at 10 ps here to land near the planned 30 ps once the block is routed.
set offset 10.0
set sinks [clock_sinks]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  lappend macro_pins($inst_name) $pin_name
}
set macro_cells {}
set candidates [tree_drivers $tree_nets]
foreach inst_name [lsort [array names macro_pins]] {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin $macro_pins($inst_name) {$inst findITerm $pin}]
  lassign [pin_place [lindex $iterms 0]] x y
  set target($inst_name) [expr {[neighbour_arrival $sinks $x $y 30.0] - $offset}]

  # Beside the macro, on the side of the strip's middle
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $middle_y} {
    set y [expr {[$box yMin] / double($dbu) - 1.5}]
  } else {
    set y [expr {[$box yMax] / double($dbu) + 1.5}]
  }
  set place($inst_name) [list $x $y]

  lassign [nearest_in_time $candidates $x $y [expr {$target($inst_name) - 35.0}]] net
  set name clock_macro_[llength $macro_cells]
  set buffer [new_buffer $name BUFx16f_ASAP7_75t_SL $x $y]
  set macro_net [new_clock_net ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  set head($inst_name) [$buffer findITerm A]
  lappend macro_cells $name
}

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set candidates [tree_drivers $tree_nets]
  foreach inst_name [lsort [array names macro_pins]] {
    set inst [$block findInst $inst_name]
    set error [expr {[pin_arrival [$inst findITerm [lindex $macro_pins($inst_name) 0]]] - $target($inst_name)}]
    if {$error < -5.0} {
      set name clock_macro_[llength $macro_cells]
      insert_buffer -load_pins [list [[$head($inst_name) getInst] getName]/A] -buffer_cell BUFx4_ASAP7_75t_SL \
        -buffer_name $name -net_name ${name}_out -location $place($inst_name)
      set pad [[driver_of [$head($inst_name) getNet]] getInst]
      set head($inst_name) [$pad findITerm A]
      lappend macro_cells [$pad getName]
    } elseif {$error > 5.0} {
      set now [pin_arrival [driver_of [$head($inst_name) getNet]]]
      lassign [nearest_in_time $candidates {*}$place($inst_name) [expr {$now - $error}]] net
      $head($inst_name) disconnect
      $head($inst_name) connect $net
    }
  }
}
estimate_parasitics -placement

set log [open $::env(REPORTS_DIR)/4_macro_clock_pins.txt w]
foreach inst_name [lsort [array names macro_pins]] {
  set inst [$block findInst $inst_name]
  puts $log [format "%-40s target %6.1f ps, pins at %6.1f ps, fed from %s" $inst_name $target($inst_name) \
    [pin_arrival [$inst findITerm [lindex $macro_pins($inst_name) 0]]] [[$head($inst_name) getNet] getName]]
}
close $log
set_dont_touch [get_cells $macro_cells]
write_clock_report $::env(REPORTS_DIR)/4_clock_before_repair.txt

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
write_clock_report $::env(REPORTS_DIR)/4_clock.txt
write_cell_report $::env(REPORTS_DIR)/4_cells.txt
set out [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
foreach corner {slow fast} {
  puts $out [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
report_design_area >> $::env(REPORTS_DIR)/4_cts_summary.txt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.txt
report_checks -corner slow -path_delay max -group_count 10 -format end > $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -corner fast -path_delay min -group_count 10 -format end >> $::env(REPORTS_DIR)/4_cts_paths.txt
