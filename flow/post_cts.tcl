# Macro clock pins onto the regional trees, then timing repair at both corners

source $::env(FLOW_DIR)/zones.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/cell_report.tcl
global macro_clock_pins middle_y

# Constraints again, now with the port budgets taken from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Zones padded to the latest one
# The zone trees differ by up to 90 ps, mostly by the depth of the trees below
# their clock gates. We add a buffer behind an early zone's tap until it is
# within half a buffer of the latest zone. The target is that zone's mean
# before any padding: taken afresh each round, it rose with every buffer
# that overshot, and the late zones were padded too, 25 ps more insertion.
# A zone may need up to ten buffers: the derivative's zone A holds only the
# core-side crossing and reset flops, whose tap stood 138 ps ahead, and six
# rounds left its crossing flops 55 ps early for the port-register check.
set pad_master BUFx12f_ASAP7_75t_SL
set pad_cells {}
set taps [get_cells clock_tap_*]
unset_dont_touch $taps
for {set round 0} {$round < 12} {incr round} {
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
  utl::info FLW 941 "Zone means, round $round: [join [lmap name $zone_names {format {%s %.1f} $name $zone_mean($name)}] {, }] ps."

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of the zone trees below the taps and their padding, with no clock
# gate above
set tree_nets {}
set nets [lmap name $zone_names {[[$block findInst clock_tap_$name] findITerm Y] getNet}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  # A macro's buffer on a tap or padding net would load the whole zone with
  # its wire: in one run seven bank macros on one padding net made zone C
  # 23 ps later. Only the trees below the padding feed macros.
  set driver [[driver_of $net] getInst]
  if {![string match clock_tap_* [$driver getName]] && ![string match clock_pad_* [$driver getName]]} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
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
# net within reach that brings its pins about 20 ps ahead of the flops around
# it. A macro clock pin loads as much as 40 flops, so the buffer's delay is
# learnt: each round moves the buffer's input to an earlier net when the pins
# are late, and puts a small buffer in front of it when they are early.
# The buffers come from the trunk's procedures in the hook before the tree.

# The placement estimate reads the register trees some 20 ps early against
# extraction, and the macro branches hardly at all. Aimed 10 ps ahead here,
# the banks' pins came out 30 ps ahead of their flops once routed (run 010's
# first layouts), where the bank inputs' setup kept 5 ps and the reads 76 ps,
# and the early macros alone took the skew to 79 ps. We aim 2 ps ahead of
# the flops here, for about 20 ps ahead once routed.
set offset 2.0

# A macro's clock pin is 25 fF, which BUFx6f drives within the slew limit. The
# BUFx16f used before spent 0.25 mW of internal power on the 22 pins.
set macro_buffer_master BUFx6f_ASAP7_75t_SL
set sinks [clock_sinks]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  lappend macro_pins($inst_name) $pin_name
}
set macro_cells {}

# A feeder beside each zone's tap, ahead of its padding, gives the macros an
# early net of their own. Without it the zone trees' nets were the earliest
# within reach, and banks came up to 20 ps after their flops.
foreach name $zone_names {
  set tap [$block findInst clock_tap_$name]
  set box [$tap getBBox]
  set feeder [new_buffer clock_feed_$name BUFx6f_ASAP7_75t_SL [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]]
  set feed_net [new_clock_net clock_feed_${name}_out]
  [$feeder findITerm A] connect [[$tap findITerm Y] getNet]
  [$feeder findITerm Y] connect $feed_net
  lappend tree_nets $feed_net
  lappend macro_cells [$feeder getName]
}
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
  set buffer [new_buffer $name $macro_buffer_master $x $y]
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

# A late macro's last move is never read back, and can overshoot: in run
# 010's base of revision 1 it put a bank on a zone's feeder, 46 ps ahead of
# its target, which gave 113 ps of skew once routed. Pins still early get
# small buffers in front until they are within 5 ps; pins within reach of
# their target are left as they are, so a layout with none early is unchanged.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set early 0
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
      incr early
    }
  }
  if {$early == 0} {
    break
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
# Feeders that no macro took are removed
foreach name $zone_names {
  set feeder [$block findInst clock_feed_$name]
  set feed_net [[$feeder findITerm Y] getNet]
  if {[llength [$feed_net getITerms]] == 1} {
    set macro_cells [lsearch -all -inline -not -exact $macro_cells [$feeder getName]]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $feed_net
  }
}
set_dont_touch [get_cells $macro_cells]
write_clock_report $::env(REPORTS_DIR)/4_clock_before_repair.txt

# Setup, then hold, at both corners
# The clock gates and their copies stay where the trees were built from them.
# Repair moved one of the local store's gates 100 um from its registers, to
# its enable, and its tree ended the latest branch of the block.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# Hold is mended with the kit's RVT delay cells, which the platform's list
# bars. At the fast corner HB4 gives three times the delay of an LVT BUFx2 in
# 1.4 times its area, and RVT leaks a tenth of LVT. Setup is repaired first
# with them barred: in one call with hold, setup repair took 969 of them as
# buffers (release 1.2), and an HB1 cost 81 ps on a routed path.
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Port buffers that repair took out come back
# Setup repair removes buffers that it can drive around, a port's own among
# them: in the derivative's first layout it left rst_n wired straight to the
# reset synchronizer, which sign-off's port check refuses. A port whose net
# meets a cell other than a buffer or an inverter gets a buffer beside its
# pin again. The clocks start their trees there, and the constant read data
# bits are tie cells, which stay.
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk hclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin] / double($dbu), $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max([$pin_box yMin] / double($dbu), $core_y0 + 1.0), $core_y1 - 1.0)}]
  set label [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer_$label -net_name port_buffer_${label}_out -location [list $x $y]
  set_dont_touch [get_cells port_buffer_$label]
  utl::info FLW 942 "Port [$bterm getName] met logic with no buffer; one stands beside its pin again, held from repair."
  incr restored
}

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
