# Placed timing at the slow corner, use of each zone, and a DEF for the early checks

source $::env(FLOW_DIR)/zones.tcl
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

set out [open $reports/3_place_summary.txt w]
puts $out [format "slow corner: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $out [format "fast corner: worst hold slack %.1f ps" [worst_slack -min -corner fast]]

# Cells, taps included, and macros over each zone's core area
set cell_area {}
foreach name $zone_names {
  dict set cell_area $name 0.0
  dict set macro_area $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set kind [expr {[$master isBlock] ? "macro_area" : "cell_area"}]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  foreach name $zone_names {
    if {[zone_at $center $middle] eq $name} {
      dict set $kind $name [expr {[dict get [set $kind] $name] + $area}]
    }
  }
}
set height [expr {$core_y1 - $core_y0}]
set total 0.0
foreach name $zone_names {
  set width [expr {$zone($name,x1) - $zone($name,x0)}]
  set zone_area 0.0
  foreach box $zone($name,boxes) {
    lassign $box x0 y0 x1 y1
    set zone_area [expr {$zone_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set used [expr {[dict get $cell_area $name] + [dict get $macro_area $name]}]
  set total [expr {$total + $used}]
  puts $out [format "zone %s  %6.1f um wide  cells %7.1f um2  macros %7.1f um2  utilization %5.1f%%" \
    $name $width [dict get $cell_area $name] [dict get $macro_area $name] [expr {100.0 * $used / $zone_area}]]
}
puts $out [format "core %.1f x %.1f um, utilization %.1f%%" [expr {$core_x1 - $core_x0}] $height \
  [expr {100.0 * $total / (($core_x1 - $core_x0) * $height)}]]
close $out

report_design_area >> $reports/3_place_summary.txt
report_checks -corner slow -path_delay max -group_count 10 -format end > $reports/3_place_paths.txt
report_checks -corner slow -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/3_place_worst.txt

write_def $::env(RESULTS_DIR)/3_place.def
