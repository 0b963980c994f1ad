# Zones of the layout's plan, scaled to the core

# The flow sources hooks inside a procedure, so the shared names are made global
global block dbu core_x0 core_y0 core_x1 core_y1 core_width zone zone_names plan_rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Plan rows, comments dropped
set plan_rows {}
set channel [open $::env(VPU_PLAN)]
foreach line [split [read $channel] "\n"] {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] > 0} {
    lappend plan_rows $words
  }
}
close $channel

proc plan_rows_of {keyword} {
  return [lmap row $::plan_rows {expr {[lindex $row 0] eq $keyword ? [lrange $row 1 end] : [continue]}}]
}

# Boundaries snap to 0.432 um across, a common multiple of the site and the
# M3 to M5 pitches, and to 2.16 um up, eight rows
lassign [lindex [plan_rows_of planned] 0] planned_width planned_height
set core_height [expr {$core_y1 - $core_y0}]
set zone_names {}
set x $core_x0
foreach row [plan_rows_of zone] {
  lassign $row name width
  lappend zone_names $name
  if {$width eq "same"} {
    set zone($name,x0) $zone($previous,x0)
    set zone($name,x1) $zone($previous,x1)
  } else {
    set zone($name,x0) $x
    set x [expr {$x + $width * $core_width / $planned_width}]
    set x [expr {$core_x0 + round(($x - $core_x0) / 0.432) * 0.432}]
    set zone($name,x1) $x
  }
  set zone($name,y0) $core_y0
  set zone($name,y1) $core_y1
  set zone($name,boxes) {}
  set previous $name
}

# The last columns end at the core's east edge
foreach name $zone_names {
  if {$zone($name,x1) == $x} {
    set zone($name,x1) $core_x1
  }
}

foreach name $zone_names {
  set bands [lmap row [plan_rows_of band] {expr {[lindex $row 0] eq $name ? [lrange $row 1 end] : [continue]}}]
  if {[llength $bands] == 0} {
    set zone($name,boxes) [list [list $zone($name,x0) $core_y0 $zone($name,x1) $core_y1]]
    continue
  }
  set zone($name,y0) $core_y1
  set zone($name,y1) $core_y0
  foreach band $bands {
    set edges {}
    foreach planned $band {
      set y [expr {$core_y0 + round($planned * $core_height / $planned_height / 2.16) * 2.16}]
      lappend edges [expr {min($y, $core_y1)}]
    }
    lassign $edges y0 y1
    lappend zone($name,boxes) [list $zone($name,x0) $y0 $zone($name,x1) $y1]
    set zone($name,y0) [expr {min($zone($name,y0), $y0)}]
    set zone($name,y1) [expr {max($zone($name,y1), $y1)}]
  }
}

# The zone whose box holds a point, or none
proc zone_holding {x y} {
  global zone zone_names
  foreach name $zone_names {
    foreach box $zone($name,boxes) {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

# The zone that holds a point, else the nearest, so that points on the
# core's edge count too
proc zone_at {x y} {
  global zone zone_names
  set best ""
  set best_distance 1e9
  foreach name $zone_names {
    foreach box $zone($name,boxes) {
      lassign $box x0 y0 x1 y1
      set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
  }
  return $best
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
