# Cell count, area, SLVT share and hold buffer area, without taps, fill and macros

proc write_cell_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [lindex [split [$inst getName] .] end]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set out [open $path w]
  puts $out [format "cells %d, area %.1f um2" $cells $area]
  puts $out [format "SLVT %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  close $out
}
