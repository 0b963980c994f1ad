# Scan chains by location, after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 12

# Pins were placed with the floorplan, so the flow skipped the placement
# without them; we place once here to learn where the flops are.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach name {CLK A} {
      set next [$inst findITerm $name]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock domain
# The hook runs inside a procedure, so the map of second stages is made global
# for the weight procedure below.
global second_stage
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # A synchronizer's second stage is placed in the chain behind its first
  if {[string match *.q\$* [$inst getName]] && [$block findInst [string map {.q$ .stage1$} [$inst getName]]] ne "NULL"} {
    set second_stage([string map {.q$ .stage1$} [$inst getName]]) $inst
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "hclk"} {
    lappend bus_flops $inst
  } elseif {$port eq "clk"} {
    lappend core_flops $inst
  } else {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$port'."
  }
}
set total [expr {[llength $core_flops] + [llength $bus_flops] + [array size second_stage]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set i 0} {$i < $chain_count} {incr i} {
  set size($i) [expr {$base + ($i < $extra ? 1 : 0)}]
}
if {[llength $bus_flops] > $size(0)} {
  utl::error FLW 921 "[llength $bus_flops] hclk flops do not fit one chain of $size(0)."
}

# Bands of equal count from south to north; each chain runs east along the
# upper half of its band and back west along the lower half, since its
# scan_in and scan_out are both on the west edge.
proc by_y {a b} {
  return [expr {[lindex [location $a] 1] - [lindex [location $b] 1]}]
}
proc by_x {a b} {
  return [expr {[lindex [location $a] 0] - [lindex [location $b] 0]}]
}
proc u_order {flops} {
  set flops [lsort -command by_y $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -decreasing -command by_x [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -command by_x [lrange $flops $half end]]
  return [concat $upper $lower]
}

# A flop counts twice where its synchronizer's second stage will follow it
proc weight {inst} {
  global second_stage
  return [expr {[info exists second_stage([$inst getName])] ? 2 : 1}]
}

set bus_weight 0
foreach inst $bus_flops {
  incr bus_weight [weight $inst]
}

set core_flops [lsort -command by_y $core_flops]
set next 0
for {set i 0} {$i < $chain_count} {incr i} {
  set wanted [expr {$size($i) - ($i == 0 ? $bus_weight : 0)}]
  set band {}
  set filled 0
  while {$next < [llength $core_flops] && ($filled < $wanted || $i == $chain_count - 1)} {
    set inst [lindex $core_flops $next]
    lappend band $inst
    incr filled [weight $inst]
    incr next
  }
  set chain($i) [u_order $band]
}

# The hclk flops lead chain 0, behind a lockup latch clocked like the last of them
set lockup NULL
if {[llength $bus_flops] > 0} {
  set bus_flops [u_order $bus_flops]
  set last [lindex $bus_flops end]
  set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_hclk]
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$lockup findITerm D] connect [net_of [$last findITerm QN] scan_lockup_hclk_d]
  $lockup setLocation {*}[location $last]
  $lockup setPlacementStatus PLACED
  set chain(0) [concat $bus_flops [list $lockup] $chain(0)]
}

# The first stage of a synchronizer may feed only its second stage, so the
# second stage follows it in the chain, and no chain ends on a first stage.
for {set i 0} {$i < $chain_count} {incr i} {
  set ordered {}
  foreach inst $chain($i) {
    lappend ordered $inst
    if {[info exists second_stage([$inst getName])]} {
      lappend ordered $second_stage([$inst getName])
    }
  }
  set chain($i) $ordered
}

# Stitching
# SDFH has QN only, so every flop inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set in_port [$block findBTerm scan_in\[$i\]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_net_$i]
    $in_port connect $previous
  }
  foreach inst $chain($i) {
    if {$inst eq $lockup} {
      set d [$inst findITerm Q]
      set previous [net_of $d scan_lockup_hclk_q]
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] scan_net_[$inst getId]]
  }

  # Take the RTL's tie off the scan output and drive it from the chain
  set out_port [$block findBTerm scan_out\[$i\]]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  if {[llength [$previous getBTerms]] == 0} {
    $out_port connect $previous
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$i]
    [$buffer findITerm A] connect $previous
    set net [odb::dbNet_create $block scan_out_net_$i]
    [$buffer findITerm Y] connect $net
    $out_port connect $net
    $buffer setLocation {*}[location [lindex $chain($i) end]]
    $buffer setPlacementStatus PLACED
  }

  set length [expr {[llength $chain($i)] - ($i == 0 && $lockup ne "NULL" ? 1 : 0)}]
  puts $report [format "chain %2d  flops %5d  first %s  last %s" $i $length \
    [[lindex $chain($i) 0] getName] [[lindex $chain($i) end] getName]]
}
close $report
utl::info FLW 922 "Stitched $total scan flops into $chain_count chains of $base to [expr {$base + ($extra > 0)}], [llength $bus_flops] hclk flops at the head of chain 0."

# The lockup latch and scan output buffers came after the grid's connection
# rules were applied, so their supply pins are joined here.
global_connect
