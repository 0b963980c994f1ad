# Macro placement, keep-outs and pins, by zone

source $::env(FLOW_DIR)/zones.tcl

# Macro queries
set firmware_pattern *u_fetch.*
set scaling_pattern *u_bfly.*
set bank_master fakeregfile_64x64
set store_master fakeram_256x64
set line_master fakeram7_64x256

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

# Firmware SRAM on the north edge of zone B, pins facing fetch and issue
set firmware [macros_of $line_master $firmware_pattern]
expect_count firmware $firmware 1
put_macro [lindex $firmware 0] $zone(B,x0) north east

# Scaling SRAM in the middle of the south edge of zone D, pins facing the
# multipliers. At either end of the zone it would close the way to zone C or E.
set scaling [macros_of $line_master $scaling_pattern]
expect_count scaling $scaling 1
set scaling_width [expr {[[[lindex $scaling 0] getMaster] getWidth] / double($dbu)}]
put_macro [lindex $scaling 0] [expr {($zone(D,x0) + $zone(D,x1) - $scaling_width) / 2}] south west

# Register banks in zone C, 0 to 3 north and 4 to 7 south, each bank's two
# macros facing one pin channel
# A bank's two copies differ in the index that takes two values; the bank
# index is the one that takes eight, or half of a single index of 0 to 15.
set banks [macros_of $bank_master]
expect_count bank $banks 16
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

set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set back_gap 1.08
set pair_pitch [expr {($zone(C,x1) - $zone(C,x0)) / 4.0}]
set channel [expr {$pair_pitch - $back_gap - 2 * $bank_width}]
utl::info FLW 902 [format "Bank pin channels are %.2f um wide, at a pitch of %.2f um." $channel $pair_pitch]
foreach bank [lsort -integer [array names bank_macros]] {
  set slot [expr {$bank % 4}]
  set edge [expr {$bank < 4 ? "north" : "south"}]
  set left [expr {$zone(C,x0) + $slot * $pair_pitch + $back_gap / 2}]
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

# Local store in zone E, alternating north and south and staggered so that no
# two stand one above the other. The outer two face the middle of the zone.
set stores [macros_of $store_master]
expect_count "local store" $stores 4
set stores [lsort -command {apply {{a b} {
  expr {[lindex [name_numbers [$a getName]] end] - [lindex [name_numbers [$b getName]] end]}
}}} $stores]
set store_width [expr {[[[lindex $stores 0] getMaster] getWidth] / double($dbu)}]
set step [expr {($zone(E,x1) - $zone(E,x0) - $store_width) / 3.0}]
foreach inst $stores i {0 1 2 3} {
  set edge [expr {$i % 2 == 0 ? "north" : "south"}]
  set pins [expr {$i < 2 ? "east" : "west"}]
  put_macro $inst [expr {$zone(E,x0) + $i * $step}] $edge $pins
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
