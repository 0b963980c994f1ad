# Clock trunk from the west pin to a regional tree in each zone

source $::env(FLOW_DIR)/zones.tcl
global db middle_y hand_cells macro_clock_pins trunk_nets tap_nets

set db [ord::get_db]
set clock_net [$block findNet clk]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Clock wires are estimated as routed on M5 and M6, not at the platform's
# 51 ohm/um, which would make the tree builder stack buffers.
set_wire_rc -clock -layers {M6 M5}

proc new_buffer {name master_name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Macro clock pins off the net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of their flops. We take them off here and hang them on the
# regional trees once these are built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "Took [llength $macro_clock_pins] macro clock pins off clk."

# Clock gates beside their registers, at a stronger size
# The placer leaves a gate where its enable logic pulls it, at times a zone
# away from the registers that it clocks, and the wire from there costs the
# gated tree a level. The x1 RVT gate of the wrapper is slow for loads of up
# to a thousand registers, so we take the x3 SLVT cell of the same function.
#
# A gate whose registers spread along the strip is copied, one copy for each
# 48 um of their span, each copy clocking the registers nearest it. The SAD
# units' gates clocked registers over 120 um, their trees ran four levels
# deep and wandered 60 um back and forth, and the accumulator gates behind
# them ended the latest branches of the block. A copy has the same clock,
# enable and test enable as its gate, so the registers see the same clock.
# Each copy stands halfway between the gate and the middle of its own
# registers, but no farther than half a span from that middle: at 800 ps a
# local-store stage gate stood 100 um east of registers that the placer had
# pulled to the bank macros, and its tree ended 25 ps after the rest of the
# block (runs/011). The copies of a gate whose enable has less than 200 ps
# of slack on ideal clocks stand with the gate instead: the SAD gates'
# enables come late from the issue grant (about 170 ps there), and copies
# across the unit left them up to 90 ps short on global routes.
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set gate_span 48.0
set enable_reserve 200.0
estimate_parasitics -placement
set moved_gates 0
set gate_copies 0

# Halfway between a gate's middle and its own group's, within half a span
# of the group's middle along the strip
proc place_near_group {inst group gate_x gate_y span} {
  place_at_middle $inst $group
  lassign [$inst getLocation] x y
  set reach [expr {round($span / 2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set half_x [expr {($x + $gate_x) / 2}]
  set half_x [expr {max($x - $reach, min($x + $reach, $half_x))}]
  $inst setLocation $half_x [expr {($y + $gate_y) / 2}]
}

proc place_at_middle {inst iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $inst setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  $inst swapMaster $gate_master
  if {[llength $loads] == 0} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set span [expr {[lindex $loads end 1] - [lindex $loads 0 1]}]
  set parts [expr {max(1, int(ceil($span / $gate_span)))}]

  # The copies of a gate whose enable comes late stand with the gate
  set enable_slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  set with_gate [expr {[string is double -strict $enable_slack] && $enable_slack < $enable_reserve}]
  if {$with_gate && $parts > 1} {
    utl::info FLW 934 [format "Clock gate %s: its enable has %.0f ps of slack before the tree, so its copies stand with it." \
      [$inst getName] $enable_slack]
  }
  set parts [expr {min($parts, [llength $loads] / 16 + 1)}]
  set per_part [expr {int(ceil([llength $loads] / double($parts)))}]
  place_at_middle $inst [lmap load $loads {lindex $load 0}]
  lassign [$inst getLocation] gate_x gate_y
  for {set part 0} {$part < $parts} {incr part} {
    set group [lmap load [lrange $loads [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]] {lindex $load 0}]
    if {[llength $group] == 0} {
      continue
    }
    if {$part == 0} {
      if {$parts > 1 && !$with_gate} {
        place_near_group $inst $group $gate_x $gate_y $gate_span
      }
      incr moved_gates
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    if {$with_gate} {
      $copy setLocation $gate_x $gate_y
      $copy setPlacementStatus PLACED
    } else {
      place_near_group $copy $group $gate_x $gate_y $gate_span
    }
    incr gate_copies
  }
}
global_connect
utl::info FLW 933 "Moved $moved_gates clock gates to the middle of their registers, and added $gate_copies copies of gates whose registers spread over $gate_span um."

# Sinks by zone
foreach name $zone_names {
  set zone_sinks($name) {}
}
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend zone_sinks([zone_at $x $y]) $iterm
}

# Trunk along the middle of the strip
# A buffer at the pin drives a wide net east, and two stages, a quarter and
# three quarters of the way along the strip, drive the zones' taps. A chain of
# stages would leave zone E some 120 ps behind zone A, and one more stage in
# the middle of the strip, ahead of both, cost 40 ps after routing. The east
# stage alone is fed by a repeater halfway along its wire: unrepeated, the
# 270 um from the root took about 100 ps, zones D and E came 38 ps behind
# zones A to C, and the padding raised A to C to them (run 010).
set root_master BUFx24_ASAP7_75t_SL
set trunk_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set hand_cells {}

proc trunk_stage {name master x in_net} {
  global middle_y hand_cells
  set stage [new_buffer clock_trunk_$name $master $x $middle_y]
  set out_net [new_clock_net clock_trunk_${name}_out]
  [$stage findITerm A] connect $in_net
  [$stage findITerm Y] connect $out_net
  lappend hand_cells [$stage getName]
  return $out_net
}

set strip_middle [expr {($core_x0 + $core_x1) / 2}]
set root_x [expr {($zone(A,x0) + $zone(A,x1)) / 2}]
set east_x [expr {($strip_middle + $core_x1) / 2}]
set root [trunk_stage root $root_master $root_x $clock_net]
set branch(west) [trunk_stage west $trunk_master [expr {($core_x0 + $strip_middle) / 2}] $root]
set east_feed [trunk_stage east_feed $trunk_master [expr {($root_x + $east_x) / 2}] $root]
set branch(east) [trunk_stage east $trunk_master $east_x $east_feed]
set trunk_nets [list clk [$root getName] [$branch(west) getName] [$east_feed getName] [$branch(east) getName]]

# A tap for each zone
set tap_nets {}
foreach name $zone_names {
  set x [expr {($zone($name,x0) + $zone($name,x1)) / 2}]
  set y [expr {($zone($name,y0) + $zone($name,y1)) / 2}]
  set side [expr {$x < $strip_middle ? "west" : "east"}]
  set tap [new_buffer clock_tap_$name $tap_master $x [expr {$y - 1.08}]]
  set tap_net [new_clock_net clock_zone_$name]
  foreach iterm $zone_sinks($name) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $branch($side)
  [$tap findITerm Y] connect $tap_net
  lappend tap_nets [$tap_net getName]
  lappend hand_cells [$tap getName]
  utl::info FLW 931 [format "Zone %s: tap at x %.1f um on the %s branch, %d sinks." $name $x $side [llength $zone_sinks($name)]]
}

# Trunk on M6 and M7 at the first wide width
# The kit's width table on M6 and M7 skips double width (0.064 um), which the
# router would taper back to the least width, so the trunk takes 0.16 um with
# the wide wires' spacing. At 0.288 um the root buffer's load made the tree
# 70 ps later.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [get_cells $hand_cells]
set_dont_touch [get_nets [lrange $trunk_nets 1 end]]

# Nets below the clock gates
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 932 "Regional trees: [llength $tap_nets] zones, [llength $gated_nets] gated nets and hclk."

# Trees below the clock gates come first, so that the zone trees, built by
# the stage after this hook, see the latency behind each gate and balance
# their other flops against it.
set tree_options [list \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -max_skew 30]

clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets hclk] {*}$tree_options]
