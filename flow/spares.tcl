# Spare cells for metal-only changes, in clusters over the zones

source $::env(FLOW_DIR)/zones.tcl

# Clusters by zone, from the layout's plan
set spare_plan [concat {*}[plan_rows_of spare]]
set spare_kinds {inv buf nand nor aoi oai xor mux flop tiehi}

# Masters, all RVT for leakage
# The kit has no two-input mux, so mux is AO22, which takes the select on one
# AND input and its inverse, from a spare inverter, on the other. The x1
# sizes match what the flow uses, so a patch synthesized for the change maps
# onto them one for one.
set spare_master [dict create \
  inv   INVx1_ASAP7_75t_R \
  buf   BUFx2_ASAP7_75t_R \
  nand  NAND2x1_ASAP7_75t_R \
  nor   NOR2x1_ASAP7_75t_R \
  aoi   AOI21x1_ASAP7_75t_R \
  oai   OAI21x1_ASAP7_75t_R \
  xor   XOR2x1_ASAP7_75t_R \
  mux   AO22x1_ASAP7_75t_R \
  flop  SDFHx1_ASAP7_75t_R \
  tiehi TIEHIx1_ASAP7_75t_R \
  tielo TIELOx1_ASAP7_75t_R]

# Inputs on one tie-low cell
set loads_per_tie 16
# Width of a cluster's rows before the next row starts
set cluster_width 4.32

set db [ord::get_db]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
dict for {kind name} $spare_master {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 950 "No master $name for spare $kind cells."
  }
}

# Cluster centres
# Among a unit: the unit's cells in the zone, west to east, fall into equal
# shares, and a cluster stands at the median of each share.
proc spots_among {unit zone_name count} {
  global block dbu zone
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[zone_holding $x $y] eq $zone_name} {
      lappend points [list $x $y]
    }
  }
  # A zone where the placer left too few of the unit's cells spreads the
  # clusters along itself instead
  if {[llength $points] < 10 * $count} {
    utl::warn FLW 951 "Zone $zone_name holds [llength $points] cells of $unit, too few for $count spare clusters among them; they go along the zone."
    return [spots_along $zone_name $count]
  }
  set points [lsort -real -index 0 $points]
  set spots {}
  for {set i 0} {$i < $count} {incr i} {
    set share [lrange $points [expr {$i * [llength $points] / $count}] [expr {($i + 1) * [llength $points] / $count - 1}]]
    set xs [lsort -real [lmap point $share {lindex $point 0}]]
    set ys [lsort -real [lmap point $share {lindex $point 1}]]
    set middle [expr {[llength $share] / 2}]
    lappend spots [list [lindex $xs $middle] [lindex $ys $middle]]
  }
  return $spots
}

# Along a zone: evenly spaced, a third and two thirds of the way up in turn,
# or in the middle of each of its bands in turn
proc spots_along {zone_name count} {
  global zone
  set spots {}
  set boxes $zone($zone_name,boxes)
  set step [expr {($zone($zone_name,x1) - $zone($zone_name,x0)) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$zone($zone_name,x0) + ($i + 0.5) * $step}]
    if {[llength $boxes] == 1} {
      set y [expr {$zone($zone_name,y0) + ($i % 2 == 0 ? 1 : 2) * ($zone($zone_name,y1) - $zone($zone_name,y0)) / 3.0}]
    } else {
      lassign [lindex $boxes [expr {$i % [llength $boxes]}]] x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
    }
    lappend spots [list $x $y]
  }
  return $spots
}

# Macros with their halo, and hard blockages, in um
proc obstacles {} {
  global block dbu
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
      lassign $margin left bottom right top
      lappend found [list [expr {([$box xMin] - $left) / double($dbu)}] [expr {([$box yMin] - $bottom) / double($dbu)}] \
        [expr {([$box xMax] + $right) / double($dbu)}] [expr {([$box yMax] + $top) / double($dbu)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $found
}

# A cluster that would cover a macro or blockage moves up or down, towards
# the middle of the strip, until it stands clear.
proc clear_spot {x y width height obstacles} {
  global core_y0 core_y1
  set middle [expr {($core_y0 + $core_y1) / 2}]
  for {set tries 0} {$tries < 8} {incr tries} {
    set hit {}
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x + $width / 2 > $x0 && $x - $width / 2 < $x1 && $y + $height / 2 > $y0 && $y - $height / 2 < $y1} {
        set hit $box
        break
      }
    }
    if {$hit eq ""} {
      return $y
    }
    lassign $hit x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2 > $middle ? $y0 - $height / 2 - 0.27 : $y1 + $height / 2 + 0.27}]
  }
  utl::error FLW 952 [format "No room for a spare cluster near x %.1f um." $x]
}

# Input pins, supplies aside
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clusters
# A cluster's cells go in rows of about cluster_width, each tie-low cell ahead
# of the cells that it ties. A cell whose inputs would overflow its tie
# cell starts the next one, so no cell spans two tie nets.
set obstacles [obstacles]
set spare_cells {}
set spare_flops {}
set tie_nets {}
set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report [format "%-8s %-10s %s" cluster among "x y (um), cells"]
foreach zone_name $zone_names {
  set cluster_index($zone_name) 0
}
foreach {zone_name count among inv buf nand nor aoi oai xor mux flop tiehi} $spare_plan {
  set spots [expr {$among eq "-" ? [spots_along $zone_name $count] : [spots_among $among $zone_name $count]}]
  foreach spot $spots {
    set cluster spare_$zone_name$cluster_index($zone_name)
    incr cluster_index($zone_name)

    # Cells, with their tie-low cells
    set order {}
    set ties 0
    set loads $loads_per_tie
    set tie_net NULL
    foreach kind $spare_kinds {
      for {set i 0} {$i < [set $kind]} {incr i} {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_master $kind]] ${cluster}_$kind$i]
        set pins [input_pins $inst]
        if {[llength $pins] > 0 && $loads + [llength $pins] > $loads_per_tie} {
          set tie [odb::dbInst_create $block [$db findMaster [dict get $spare_master tielo]] ${cluster}_tielo$ties]
          set tie_net [odb::dbNet_create $block ${cluster}_tie$ties]
          [$tie findITerm L] connect $tie_net
          lappend order $tie
          lappend spare_cells [$tie getName]
          lappend tie_nets [$tie_net getName]
          incr ties
          set loads 0
        }
        foreach iterm $pins {
          $iterm connect $tie_net
        }
        incr loads [llength $pins]
        lappend order $inst
        if {$kind eq "flop"} {
          lappend spare_flops [$inst getName]
        } else {
          lappend spare_cells [$inst getName]
        }
      }
    }

    # Rows of the cluster
    set rows {}
    set row {}
    set width 0.0
    foreach inst $order {
      set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$width > 0 && $width + $cell_width > $cluster_width} {
        lappend rows $row
        set row {}
        set width 0.0
      }
      lappend row $inst
      set width [expr {$width + $cell_width}]
    }
    lappend rows $row

    # Placed over the spot, inside its zone and on the site grid; detailed
    # placement legalizes
    lassign $spot x y
    set x [expr {min(max($x, $zone($zone_name,x0) + $cluster_width / 2), $zone($zone_name,x1) - $cluster_width / 2)}]
    set height [expr {[llength $rows] * $row_height}]
    set y [clear_spot $x $y $cluster_width $height $obstacles]
    set row_y [expr {$core_y0 + round(($y - $height / 2 - $core_y0) / $row_height) * $row_height}]
    foreach row $rows {
      set cell_x [expr {$core_x0 + round(($x - $cluster_width / 2 - $core_x0) / $site_width) * $site_width}]
      foreach inst $row {
        $inst setLocation [to_dbu $cell_x] [to_dbu $row_y]
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
      }
      set row_y [expr {$row_y + $row_height}]
    }
    puts $report [format "%-8s %-10s %6.1f %5.1f  %d cells, %d tie-low" $cluster $among $x $y [llength $order] $ties]
  }
}

# The spares' supply pins
global_connect

# Spares and their tie nets stay as placed and wired. The flops stay free,
# since the tree builder stops at a dont_touch flop; their clock pins are
# tied, so no repair step times them.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]

# Counts and area by zone and kind
set kinds [concat $spare_kinds tielo]
foreach zone_name $zone_names {
  foreach kind $kinds {
    set spare_count($zone_name,$kind) 0
  }
}
set spare_area 0.0
foreach name [concat $spare_cells $spare_flops] {
  regexp {^spare_([A-Z])\d+_([a-z]+)\d+$} $name -> zone_name kind
  incr spare_count($zone_name,$kind)
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

puts $report ""
puts $report [format "%-5s %s %6s %8s" zone [join [lmap kind $kinds {format %6s $kind}] ""] cells area]
foreach zone_name [concat $zone_names all] {
  set cells 0
  set area 0.0
  set line {}
  foreach kind $kinds {
    set master [$db findMaster [dict get $spare_master $kind]]
    if {$zone_name eq "all"} {
      set number [tcl::mathop::+ {*}[lmap name $zone_names {set spare_count($name,$kind)}]]
    } else {
      set number $spare_count($zone_name,$kind)
    }
    append line [format %6d $number]
    incr cells $number
    set area [expr {$area + $number * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts $report [format "%-5s %s %6d %8.2f" $zone_name $line $cells $area]
}
puts $report [format "\nspare area %.2f um2, %.2f%% of the %.1f um2 of other standard cells at global placement" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
close $report
utl::info FLW 953 [format "Placed %d spare cells in clusters, %.2f um2, %d tie nets; %d spare flops left free of dont_touch." \
  [expr {[llength $spare_cells] + [llength $spare_flops]}] $spare_area [llength $tie_nets] [llength $spare_flops]]
