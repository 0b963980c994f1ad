# Signal pins by the layout's plan

# The strip's SoC floorplan takes the block's pins where release 1.1 has them,
# so every signal pin is placed from that release's abstract view and the pin
# placer finds none left to move. Release 1.1 had placed the pixel and result
# pins in the widest stretch of zone E's north and south edges that no macro
# covers, the clock at the middle of the west edge and the other pins along
# that edge. A new layout's plan gives each pin group its edge and stretch
# instead, and the pin placer places the pins within them.
source $::env(FLOW_DIR)/zones.tcl

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set region_side {north top south bottom west left east right}

set placed_pins {}
foreach row [plan_rows_of pins] {
  set kind [lindex $row 0]
  switch $kind {
    file {
      source [file join $::env(FLOW_DIR) [lindex $row 1]]
    }
    group {
      lassign $row kind pattern edge name from to
      set ports [get_ports $pattern]
      set x0 [expr {$zone($name,x0) + $from * ($zone($name,x1) - $zone($name,x0))}]
      set x1 [expr {$zone($name,x0) + $to * ($zone($name,x1) - $zone($name,x0))}]
      set_io_pin_constraint -pin_names $ports -region [dict get $region_side $edge]:[format %.3f-%.3f $x0 $x1]
      lappend placed_pins {*}[lmap port $ports {get_full_name $port}]
    }
    point {
      # A pin at a fraction of a west or east edge, on an M4 track
      lassign $row kind pin edge fraction
      set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
      set y [expr {$die_y0 + $fraction * ($die_y1 - $die_y0)}]
      set nearest [lindex [$grid getGridY] 0]
      foreach track [$grid getGridY] {
        if {abs($track / double($dbu) - $y) < abs($nearest / double($dbu) - $y)} {
          set nearest $track
        }
      }
      set y [expr {$nearest / double($dbu)}]
      set x [expr {$edge eq "west" ? $die_x0 + 0.042 : $die_x1 - 0.042}]
      place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.084 0.024}
      lappend placed_pins $pin
    }
    rest {
      set rest {}
      foreach port [get_ports *] {
        if {[get_full_name $port] ni $placed_pins} {
          lappend rest $port
        }
      }
      set_io_pin_constraint -pin_names $rest -region [dict get $region_side [lindex $row 1]]:*
    }
  }
}
