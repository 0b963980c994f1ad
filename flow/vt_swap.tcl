# Threshold voltage by slack on the routed block

# Synthesis and repair size the logic in LVT and SLVT, and most cells keep far
# more setup slack than they need, while the routed wires leave a few paths
# short of the margin. The cells on those paths are first lowered by one
# threshold (RVT to LVT, LVT to SLVT) until the paths meet it. Each round
# after that raises the cells whose worst setup slack is well above the
# margin by one threshold, times the block again on the extracted wires, and
# takes back the round's swaps on every path that then falls below the
# margin. The three flavours share one layout, so no wire changes and only
# the GDS's implant layers differ. The clock network, the spares and the
# cells under dont_touch keep their threshold.

source $::env(FLOW_DIR)/cell_report.tcl

set block [ord::get_db_block]

# Extracted wires at both corners, as the final report reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set swap_spef $::env(RESULTS_DIR)/6_vt_swap.spef
write_spef $swap_spef
foreach corner {slow fast} {
  read_spef -corner $corner $swap_spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The flow and sign-off read setup on the routed block within 5 ps of each
# other (run 010's layouts: 18.1 against 17.7 ps on one, 5.1 against 10.1 on
# another), so the margin here is 24 ps, for 20 ps there.
set setup_margin 24.0
# Hold at the fast corner reads the same in both, and sign-off has to show 5 ps
set hold_margin 6.0
# Rounds of registers first, then rounds of logic. A register's clock pin
# loads its leaf of the tree, so a round of registers moves clock arrivals
# on paths far from it, and such a round that misses is taken back whole.
# After the logic rounds no slack was left for them.
set rounds {registers 120.0 registers 60.0 logic 120.0 logic 60.0 logic 30.0 logic 15.0}

proc next_flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# The database escapes the brackets of bus indices in its names, and the
# timer does not
proc db_name {object} {
  return [string map {[ \\[ ] \\]} [get_full_name $object]]
}

# Cells on the nets whose pins break a slew limit, read from the timer's
# report of violators
proc slew_suspects {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_vt_swap_slews.txt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set suspects {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      lappend suspects [[$other getInst] getName]
    }
  }
  close $stream
  return [lsort -unique $suspects]
}

proc faster_flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc worst_pin_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that may change: not on a clock net, not held, with a slower twin
set candidates(logic) {}
set candidates(registers) {}
set may_change [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[next_flavour [$master getName]] eq ""} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  dict set may_change [$inst getName] 1
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend candidates(registers) $inst
  } else {
    lappend candidates(logic) $inst
  }
}
set frozen [dict create]

# The cells between the ports and their first registers keep their
# threshold. Raised to RVT, the AHB read data paths slewed at up to 100 ps a
# stage, and the slow timing model's clock-to-output arc of one of them came
# out 6.8 ps above the routed block's, over the 5 ps that the views are held
# to; the SoC also keeps the ports' slack. scan_en, which reaches every
# flop, and the clocks and resets stay out of the cones.
proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}
set kept 0
set seen [dict create]
set stack {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^(clk|hclk|rst_n|scan_en)$} [$bterm getName]] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend stack [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $stack] > 0} {
  set stack [lassign $stack entry]
  lassign $entry net direction
  foreach iterm [$net getITerms] {
    # Back from an output through drivers, forward from an input through loads
    if {($direction eq "OUTPUT") != [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $may_change $name] && ![dict exists $frozen $name]} {
      dict set frozen $name 1
      incr kept
    }
    if {[sequential $inst]} {
      continue
    }
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {($direction eq "OUTPUT") != [$next isOutputSignal]} {
        lappend stack [list $next_net $direction]
      }
    }
  }
}
utl::info FLW 973 "Threshold swap: $kept cells on port paths keep their threshold."
utl::info FLW 970 "Threshold swap: [llength $candidates(logic)] logic cells and [llength $candidates(registers)] registers may change."

set routed_setup [worst_slack -max -corner slow]
set routed_hold [worst_slack -min -corner fast]

# Paths short of the margin, faster
# Each pass lowers every cell on the paths that miss by one threshold. A
# pass that costs hold below its margin is taken back on those paths.
set lowered 0
set log [open $::env(REPORTS_DIR)/6_vt_swap.txt w]
puts $log [format "routed: setup %.1f ps (slow), hold %.1f ps (fast)" $routed_setup $routed_hold]
set hold_limit [expr {min($hold_margin, $routed_hold)}]
for {set pass 0} {$pass < 8} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changed [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [db_name [get_property $pin instance]]
      if {[dict exists $changed $name] || ![dict exists $may_change $name]} {
        continue
      }
      set inst [$block findInst $name]
      set faster [faster_flavour [[$inst getMaster] getName]]
      if {$faster ne ""} {
        dict set changed $name [[$inst getMaster] getName]
        replace_cell $name $faster
      }
    }
  }
  if {[dict size $changed] == 0} {
    break
  }
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_limit -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set name [db_name [get_property $pin instance]]
        if {[dict exists $changed $name]} {
          replace_cell $name [dict get $changed $name]
          dict unset changed $name
        }
      }
    }
  }
  incr lowered [dict size $changed]
  puts $log [format "lower pass %d: %d paths short, %d cells lowered; setup %.1f ps, hold %.1f ps" $pass \
    [llength $paths] [dict size $changed] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  foreach name [dict keys $changed] {
    dict set frozen $name 1
  }
}

set before_setup [worst_slack -max -corner slow]
set before_hold [worst_slack -min -corner fast]
set before_slews [sta::max_slew_violation_count]

# A block that already misses a margin may lose two picoseconds there: a
# swap changes the load and slew of the nets it sits on, and a register's
# clock pin the load of its leaf, so a round whose paths end a fraction of a
# picosecond worse would else be taken back whole.
set setup_floor [expr {min($setup_margin, $before_setup - 2.0)}]
set hold_floor [expr {min($hold_margin, $before_hold - 0.5)}]
puts $log [format "before: setup %.1f ps (slow), hold %.1f ps (fast), %d slew violations" $before_setup $before_hold $before_slews]

foreach {kind guard} $rounds {
  # Raise every cell whose slack keeps the guard above the margin. The slacks
  # are all read before the first swap, since each read after a swap times
  # the block again.
  set chosen {}
  foreach inst $candidates($kind) {
    set name [$inst getName]
    if {[dict exists $frozen $name] || [next_flavour [[$inst getMaster] getName]] eq ""} {
      continue
    }
    if {[worst_pin_slack $inst] > $setup_margin + $guard} {
      lappend chosen $inst
    }
  }
  set swapped [dict create]
  foreach inst $chosen {
    set master_name [[$inst getMaster] getName]
    dict set swapped [$inst getName] $master_name
    replace_cell [$inst getName] [next_flavour $master_name]
  }

  # Take back the swaps on paths that now miss the margin
  set taken_back 0
  for {set pass 0} {$pass < 40} {incr pass} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    if {$setup >= $setup_margin && $hold >= $hold_floor} {
      break
    }
    set paths [concat \
      [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1]]
    # The cells on each failing path and those that load its nets, and in a
    # round of registers also the registers on the clock leaves of its two
    # ends, whose clock pins load those leaves
    set suspects {}
    foreach path $paths {
      set ends {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend suspects [db_name [get_property $pin instance]]
          lappend ends [get_property $pin instance]
        }
        set iterm [$block findITerm [db_name $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            lappend suspects [[$load getInst] getName]
          }
        }
      }
      if {$kind eq "registers" && [llength $ends] > 0} {
        foreach end [list [lindex $ends 0] [lindex $ends end]] {
          set clock_pin [$block findITerm "[db_name $end]/CLK"]
          if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
          }
          foreach iterm [[$clock_pin getNet] getITerms] {
            lappend suspects [[$iterm getInst] getName]
          }
        }
      }
    }
    set undone 0
    foreach name [lsort -unique $suspects] {
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        dict set frozen $name 1
        incr undone
      }
    }
    incr taken_back $undone

    # Paths short of the margin that hold none of the round's cells end the
    # passes; a miss below the floor then takes the whole round back.
    if {$undone == 0 && $setup >= $setup_floor && $hold >= $hold_floor} {
      break
    }
    if {$undone == 0} {
      dict for {name master_name} $swapped {
        replace_cell $name $master_name
        dict set frozen $name 1
        incr taken_back
      }
      set swapped [dict create]
      break
    }
  }
  # A raised cell drives its net more slowly: if the round added slew
  # violations, the raised drivers of the violating nets are taken back
  if {[sta::max_slew_violation_count] > $before_slews} {
    foreach name [slew_suspects] {
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        dict set frozen $name 1
        incr taken_back
      }
    }
  }

  # A round that still misses is taken back whole
  if {[worst_slack -max -corner slow] < $setup_floor || [worst_slack -min -corner fast] < $hold_floor \
      || [sta::max_slew_violation_count] > $before_slews} {
    dict for {name master_name} $swapped {
      replace_cell $name $master_name
      dict set frozen $name 1
      incr taken_back
    }
    set swapped [dict create]
  }
  puts $log [format "%-9s guard %5.1f ps: %5d cells raised, %5d taken back; setup %.1f ps, hold %.1f ps" \
    $kind $guard [expr {[dict size $swapped] + $taken_back}] $taken_back \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# Paths short of the hold margin, slower
# The routed wires can leave a few hold paths below the margin that repair
# kept on global routes: in the derivative's first layout, four pixel-port
# inputs into registers that zone E's tree clocks 19 ps after the ports'
# reference, at 1 ps in the flow and -1.4 ps at sign-off. Each pass raises
# the threshold of the data cells on the paths that are short, the ports'
# own buffers included, and takes back the cells of any path that the pass
# leaves short of the setup margin. A layout whose hold is within the margin
# is left as it was.
set hold_raised 0
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changed [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [db_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if {[dict exists $changed $name] || $inst eq "NULL" || [sequential $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set slower [next_flavour [[$inst getMaster] getName]]
      if {!$clock_cell && $slower ne ""} {
        dict set changed $name [[$inst getMaster] getName]
        replace_cell $name $slower
      }
    }
  }
  if {[dict size $changed] == 0} {
    break
  }
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set name [db_name [get_property $pin instance]]
        if {[dict exists $changed $name]} {
          replace_cell $name [dict get $changed $name]
          dict unset changed $name
        }
      }
    }
  }
  incr hold_raised [dict size $changed]
  puts $log [format "hold pass %d: %d paths short, %d cells raised; setup %.1f ps, hold %.1f ps" $pass \
    [llength $paths] [dict size $changed] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

set after_setup [worst_slack -max -corner slow]
set after_hold [worst_slack -min -corner fast]
puts $log [format "after: setup %.1f ps (slow), hold %.1f ps (fast), %d slew violations" $after_setup $after_hold [sta::max_slew_violation_count]]
close $log
write_cell_report $::env(REPORTS_DIR)/6_vt_cells.txt
if {$after_setup < $setup_floor || $after_hold < $hold_floor} {
  utl::error FLW 971 [format "Threshold swap left setup %.1f ps and hold %.1f ps." $after_setup $after_hold]
}
utl::info FLW 972 [format "Threshold swap done: setup %.1f ps, hold %.1f ps." $after_setup $after_hold]
