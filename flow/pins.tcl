# Pins by edge

source $::env(FLOW_DIR)/zones.tcl

set pixel_pins {}
set result_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match pix_* $name]} {
    lappend pixel_pins $name
  } elseif {[string match res_* $name]} {
    lappend result_pins $name
  } else {
    lappend west_pins $name
  }
}

# Widest stretch of an edge of zone E that no macro covers
proc free_span {edge} {
  global block zone core_y0 core_y1
  set spans [list [list $zone(E,x0) $zone(E,x1)]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($::dbu)}]
    set y1 [expr {[$box yMax] / double($::dbu)}]
    if {($edge eq "top" && $y1 < $core_y1 - 0.01) || ($edge eq "bottom" && $y0 > $core_y0 + 0.01)} {
      continue
    }
    set m0 [expr {[$box xMin] / double($::dbu) - 1.0}]
    set m1 [expr {[$box xMax] / double($::dbu) + 1.0}]
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {$m1 <= $s0 || $m0 >= $s1} {
        lappend cut $span
        continue
      }
      if {$m0 > $s0} {
        lappend cut [list $s0 $m0]
      }
      if {$m1 < $s1} {
        lappend cut [list $m1 $s1]
      }
    }
    set spans $cut
  }
  set best {0 0}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return [format "%s:%.3f-%.3f" $edge {*}$best]
}

set_io_pin_constraint -pin_names $pixel_pins -region [free_span top]
set_io_pin_constraint -pin_names $result_pins -region [free_span bottom]
set_io_pin_constraint -pin_names $west_pins -region left:*

# The clock enters at the middle of the west edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M4 -force_to_die_boundary \
  -location [list [expr {[$die xMin] / double($dbu)}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
