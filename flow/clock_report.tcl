# Clock arrivals by zone and by macro group, at the slow corner

global macro_groups

# Macro groups by master and unit
set macro_groups {
  firmware fakeram7_64x256 u_fetch.*
  scaling fakeram7_64x256 u_bfly.*
  banks fakeregfile_64x64 *
  store fakeram_256x64 *
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock pins of registers and macros below a net, with arrival and place
# We walk the tree through buffers and clock gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [list $iterm [pin_arrival $iterm] {*}[pin_place $iterm]]
      }
    }
  }
  return $sinks
}

proc clock_sinks {} {
  global block
  return [tree_sinks [$block findNet clk]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at the flops within a radius of a point, or within twice and
# four times the radius where none is nearer
proc neighbour_arrival {sinks x y radius} {
  set found {}
  foreach scale {1 2 4} {
    set found [flops_within $sinks $x $y [expr {$scale * $radius}]]
    if {[llength $found] > 0} {
      break
    }
  }
  return [mean $found]
}

proc flops_within {sinks x y radius} {
  set found {}
  foreach sink $sinks {
    lassign $sink iterm arrival sx sy
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {abs($sx - $x) <= $radius && abs($sy - $y) <= $radius} {
      lappend found $arrival
    }
  }
  return $found
}

proc write_clock_report {path} {
  global macro_groups zone zone_names
  set sinks [clock_sinks]
  set out [open $path w]

  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set flop_arrivals {}
  foreach sink $sinks {
    if {![[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend flop_arrivals [lindex $sink 1]
    }
  }
  puts $out [format "clk: %d sinks, insertion delay %.1f to %.1f ps, skew %.1f ps (flops alone %.1f ps)" \
    [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]]

  # Zones
  foreach name $zone_names {
    set found {}
    foreach sink $sinks {
      lassign $sink iterm arrival x y
      if {[zone_at $x $y] eq $name && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend found $arrival
      }
    }
    if {[llength $found] > 0} {
      puts $out [format "zone %s: %5d flops, arrival %.1f to %.1f ps, mean %.1f ps" $name [llength $found] \
        [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found] [mean $found]]
    }
  }

  # Macro groups, each pin against the flops within 30 um
  foreach {group master pattern} $macro_groups {
    set found {}
    set offsets {}
    foreach sink $sinks {
      lassign $sink iterm arrival x y
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $arrival
        lappend offsets [expr {[neighbour_arrival $sinks $x $y 30.0] - $arrival}]
      }
    }
    if {[llength $found] > 0} {
      puts $out [format "macros %-8s %2d pins, arrival %.1f to %.1f ps, ahead of their flops by %.1f to %.1f ps" \
        $group [llength $found] [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  close $out
}
