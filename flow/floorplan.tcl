# Macro placement, keep-outs and pins, by the zones of the layout's plan

source $::env(FLOW_DIR)/zones.tcl

proc macros_of {master {pattern *}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc name_numbers {name} {
  return [regexp -all -inline {[0-9]+} $name]
}

proc expect_count {what list count} {
  if {[llength $list] != $count} {
    utl::error FLW 901 "Found [llength $list] $what macros, expected $count."
  }
}

# Flush with an edge, pins facing west or east
proc put_macro {inst x edge pins} {
  global core_y0 core_y1
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($::dbu)}]
  if {$edge eq "north"} {
    set y [expr {$core_y1 - $height}]
    set orient [expr {$pins eq "west" ? "R0" : "MY"}]
  } else {
    set y $core_y0
    set orient [expr {$pins eq "west" ? "MX" : "R180"}]
  }
  # place_macro puts the pins on their tracks, which can push a north-edge
  # macro past the core by a few nanometres, so we move it one M4 pitch down.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > [to_dbu $core_y1]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orient
  }
  $inst setPlacementStatus LOCKED

  # Halo as wide as the rows' keep-out around macros
  odb::dbBox_create $inst [to_dbu $::env(MACRO_ROWS_HALO_X)] [to_dbu $::env(MACRO_ROWS_HALO_Y)] \
    [to_dbu $::env(MACRO_ROWS_HALO_X)] [to_dbu $::env(MACRO_ROWS_HALO_Y)]
}

proc hard_blockage {x0 y0 x1 y1} {
  global block
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

# A point along a zone, as a fraction of its width
proc along_zone {name fraction} {
  global zone
  if {$fraction == 0} {
    return $zone($name,x0)
  } elseif {$fraction == 1} {
    return $zone($name,x1)
  }
  return [expr {$zone($name,x0) + $fraction * ($zone($name,x1) - $zone($name,x0))}]
}

# Macro groups of the plan, each found by query and counted
foreach row [plan_rows_of macros] {
  lassign $row group master pattern count
  set group_macros($group) [macros_of $master $pattern]
  expect_count $group $group_macros($group) $count
}

# Single macros: flush with an edge at the west end, the middle or the east
# end of their zone. The firmware SRAM's pins face fetch and issue, and the
# scaling SRAM stands in the middle of the butterfly's zone, pins facing the
# multipliers, where it closes the way to no other zone.
foreach row [plan_rows_of single] {
  lassign $row group name edge place pins
  set inst [lindex $group_macros($group) 0]
  set width [macro_width $inst]
  switch $place {
    west {set x $zone($name,x0)}
    centre {set x [expr {($zone($name,x0) + $zone($name,x1) - $width) / 2}]}
    east {set x [expr {$zone($name,x1) - $width}]}
  }
  put_macro $inst $x $edge $pins
}

# Register banks in pairs, each bank's two macros facing one pin channel
# A bank's two copies differ in the index that takes two values; the bank
# index is the one that takes eight, or half of a single index of 0 to 15.
set banks $group_macros(bank)
set numbers {}
foreach inst $banks {
  lappend numbers [name_numbers [$inst getName]]
}
set bank_field -1
set positions [llength [lindex $numbers 0]]
for {set i 0} {$i < $positions} {incr i} {
  set values [lsort -unique -integer [lmap n $numbers {lindex $n $i}]]
  if {[llength $values] == 8} {
    set bank_field $i
  } elseif {[llength $values] == 16} {
    set single_field $i
  }
}
foreach inst $banks n $numbers {
  if {$bank_field >= 0} {
    set bank [lindex $n $bank_field]
  } else {
    set bank [expr {[lindex $n $single_field] / 2}]
  }
  lappend bank_macros($bank) $inst
}

set bank_width [macro_width [lindex $banks 0]]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set back_gap 1.08
foreach row [plan_rows_of banks] {
  set row_banks [lassign $row name edge from to]
  set west [along_zone $name $from]
  set east [along_zone $name $to]
  set pair_pitch [expr {($east - $west) / [llength $row_banks]}]
  set channel [expr {$pair_pitch - $back_gap - 2 * $bank_width}]
  utl::info FLW 902 [format "Bank pin channels on the %s edge are %.2f um wide, at a pitch of %.2f um." $edge $channel $pair_pitch]
  # The tap step keeps a row piece of 14 um or more (flow/tapcell.tcl), and
  # would put its end caps under the channel's blockage, which detailed
  # placement refuses
  if {$channel - 2 * $::env(MACRO_ROWS_HALO_X) >= 14.0} {
    utl::error FLW 904 [format "Bank pin channels of %.2f um on the %s edge would keep rows of taps; the plan's span is too wide." $channel $edge]
  }
  foreach bank $row_banks slot [lsearch -all $row_banks *] {
    set left [expr {$west + $slot * $pair_pitch + $back_gap / 2}]
    set right [expr {$left + $bank_width + $channel}]
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_macros($bank)] first second
    put_macro $first $left $edge east
    put_macro $second $right $edge west

    # Pin channel and the gaps behind the pair are for wires only
    if {$edge eq "north"} {
      set y0 [expr {$core_y1 - $bank_height}]
      set y1 $core_y1
    } else {
      set y0 $core_y0
      set y1 [expr {$core_y0 + $bank_height}]
    }
    hard_blockage [expr {$left + $bank_width}] $y0 $right $y1
    hard_blockage [expr {$left - $back_gap / 2}] $y0 $left $y1
    hard_blockage [expr {$right + $bank_width}] $y0 [expr {$right + $bank_width + $back_gap / 2}] $y1
  }
}

# Local store, north and south in turn as the plan gives, and staggered so
# that no two stand one above the other. The outer two face the middle of
# the zone.
set stores [lsort -command {apply {{a b} {
  expr {[lindex [name_numbers [$a getName]] end] - [lindex [name_numbers [$b getName]] end]}
}}} $group_macros(store)]
set store_edges [lassign [lindex [plan_rows_of stores] 0] name]
set store_width [macro_width [lindex $stores 0]]
set step [expr {($zone($name,x1) - $zone($name,x0) - $store_width) / ([llength $stores] - 1)}]
foreach inst $stores edge $store_edges i [lsearch -all $stores *] {
  set pins [expr {$i < [llength $stores] / 2 ? "east" : "west"}]
  put_macro $inst [expr {$zone($name,x0) + $i * $step}] $edge $pins
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 903 [format "%-40s %-18s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Pins
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers M4 -ver_layers M5
