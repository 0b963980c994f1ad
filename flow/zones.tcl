# Zones A to E, west to east, scaled from the planned 360 um strip

# The flow sources hooks inside a procedure, so the shared names are made global
global block dbu core_x0 core_y0 core_x1 core_y1 core_width zone zone_names

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Boundaries snap to 0.432 um, a common multiple of the site and the M3 to M5 pitches
set zone_plan {A 20 B 60 C 115 D 90 E 75}
set planned_width 360.0
set zone_names {}
set x $core_x0
foreach {name width} $zone_plan {
  lappend zone_names $name
  set zone($name,x0) $x
  set x [expr {$x + $width * $core_width / $planned_width}]
  set x [expr {$core_x0 + round(($x - $core_x0) / 0.432) * 0.432}]
  set zone($name,x1) $x
}
set zone(E,x1) $core_x1

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
