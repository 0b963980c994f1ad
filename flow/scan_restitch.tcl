# Scan chains in clock-leaf order, once the trees are built

# The chains were stitched by location before the clock tree existed, so two
# flops in a row sat on different leaf buffers in two links of three, and
# each such link missed hold in shift by the skew between the leaves. Each
# chain keeps its flops, its head and its last flop, but the flops between
# are taken leaf by leaf: a leaf's flops follow each other in their old order,
# and the leaves follow the mean of their flops' old places.

global block

# What drives a net through buffers and inverters, clock inverters among
# them: a scan element (flop or lockup latch), a port name, or nothing.
# Repair puts buffer trees and inverter pairs on scan wires, the reset flop's
# behind its whole fanout, so the chains are traced back from each scan
# input.
proc scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
      return [list element $inst]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list none ""]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

proc scan_input {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# A synchronizer's second stage stays behind its first stage
proc is_second_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *.q\$* $name] && \
    [[ord::get_db_block] findInst [string map {.q$ .stage1$} $name]] ne "NULL"}]
}

set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}

# Successor of every scan element, and the first element of each chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DLL* $master]} {
    continue
  }
  set input [scan_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  lassign [scan_source [$input getNet]] kind source
  if {$kind eq "element"} {
    set next_of($source) $inst
  } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
    set first_of($chain) $inst
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists first_of($chain)]} {
    utl::error FLW 957 "No scan element follows scan_in\[$chain\]."
  }
}

set links_before 0
set links_after 0
set report [open $::env(REPORTS_DIR)/4_scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Walk the chain from its input port. Each element's feed is the net on
  # its successor's scan input.
  set elements {}
  set inst $first_of($chain)
  while {$inst ne ""} {
    lappend elements $inst
    set inst [expr {[info exists next_of($inst)] ? $next_of($inst) : ""}]
  }
  set head_net [[scan_input [lindex $elements 0]] getNet]
  array unset feed_of
  for {set i 1} {$i < [llength $elements]} {incr i} {
    set feed_of([lindex $elements [expr {$i - 1}]]) [[scan_input [lindex $elements $i]] getNet]
  }
  lassign [scan_source [[$block findBTerm scan_out\[$chain\]] getNet]] kind tail
  if {$kind ne "element" || $tail ne [lindex $elements end]} {
    utl::error FLW 956 "Scan chain $chain: [llength $elements] elements from scan_in\[$chain\] do not end at scan_out\[$chain\]."
  }

  # The head of chain 0 (hclk flops and the lockup latch) and the last flop stay
  set first 0
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if {[string match DLL* [[[lindex $elements $i] getMaster] getName]]} {
      set first [expr {$i + 1}]
    }
  }
  set last [expr {[llength $elements] - 2}]
  while {$last > $first && [is_second_stage [lindex $elements [expr {$last + 1}]]]} {
    incr last -1
  }
  if {$last <= $first} {
    continue
  }

  # Units of one flop, or a synchronizer's two stages
  set units {}
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $elements $i]
    if {[is_second_stage $inst] && [llength $units] > 0} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }

  # Leaves by the mean place of their units in the old order
  array unset members
  array unset place_sum
  set index 0
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    lappend members($leaf) $unit
    set place_sum($leaf) [expr {[info exists place_sum($leaf)] ? $place_sum($leaf) + $index : $index}]
    incr index
  }
  set leaves {}
  foreach leaf [array names members] {
    lappend leaves [list $leaf [expr {double($place_sum($leaf)) / [llength $members($leaf)]}]]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $leaves] {
    foreach unit $members([lindex $entry 0]) {
      lappend ordered {*}$unit
    }
  }
  set new_elements [concat [lrange $elements 0 [expr {$first - 1}]] $ordered [lrange $elements [expr {$last + 1}] end]]

  # Stitch again from the input port. Each flop drives the next scan input
  # from the net that reached its old successor, buffers included.
  set net $head_net
  foreach inst $new_elements {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    if {[info exists feed_of($inst)]} {
      set net $feed_of($inst)
    }
  }

  # Links between flops on different leaves
  set before 0
  set after 0
  for {set i 1} {$i < [llength $elements]} {incr i} {
    if {[leaf_of [lindex $elements $i]] ne [leaf_of [lindex $elements [expr {$i - 1}]]]} {
      incr before
    }
    if {[leaf_of [lindex $new_elements $i]] ne [leaf_of [lindex $new_elements [expr {$i - 1}]]]} {
      incr after
    }
  }
  incr links_before $before
  incr links_after $after
  puts $report [format "chain %2d  elements %5d  leaves %4d  links across leaves %5d before, %4d after" \
    $chain [llength $new_elements] [llength $leaves] $before $after]
}
close $report
if {$links_before == 0} {
  utl::error FLW 955 "No scan chain was found to order."
}
utl::info FLW 954 "Scan chains in leaf order: $links_before links across clock leaves before, $links_after after."
