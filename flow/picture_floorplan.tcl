# Floorplan picture: cells by zone, macros by kind, pins by edge, no routing

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

source [file join [file dirname [file normalize [info script]]] zones.tcl]

# Outlines, cells and pin markers only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Physical/Tie high/low" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Blockages/*" visible false

# Highlight groups: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue
set zone_group {A 4 B 7 C 2 D 0 E 1}
set macro_group {fakeram7_64x256 3 fakeregfile_64x64 6 fakeram_256x64 5}

# Macros by kind, cells by the zone that holds their centre, as the placement report counts them
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst [$inst getName] [dict get $macro_group [$master getName]]
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^(spare_[A-E][0-9]+)_} [$inst getName] -> cluster]} {
    lappend spare_x($cluster) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend spare_y($cluster) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  gui::highlight_inst [$inst getName] [dict get $zone_group [zone_at $x $y]]
}

# Spare clusters as white crosses at their centres
foreach cluster [array names spare_x] {
  set x [expr {[tcl::mathop::+ {*}$spare_x($cluster)] / [llength $spare_x($cluster)]}]
  set y [expr {[tcl::mathop::+ {*}$spare_y($cluster)] / [llength $spare_y($cluster)]}]
  add_label -position [list $x $y] -anchor center -color white -size 10 "+"
}

# Zone letters below the south edge, clear of the pin markers, or inside a
# zone that shares its columns with another
foreach name $zone_names {
  set x [expr {($zone($name,x0) + $zone($name,x1)) / 2.0}]
  set y -12.0
  if {$zone($name,y0) > $core_y0 || $zone($name,y1) < $core_y1 || [llength $zone($name,boxes)] > 1} {
    lassign [lindex $zone($name,boxes) end] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
  }
  add_label -position [list $x $y] -anchor center -color white -size 12 $name
}

# Role names in the larger macros; the banks are too narrow for text
set macro_text {u_fetch.* firmware u_bfly.* scaling u_lsu.* store}
foreach inst $macros {
  foreach {pattern text} $macro_text {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -anchor center -color white -size 9 $text
    }
  }
}

# Pin groups named beside their markers on the north and south edges
set die [$block getDieArea]
foreach {prefix y} [list pix_ [expr {[$die yMax] / double($dbu) + 5.0}] res_ [expr {[$die yMin] / double($dbu) - 5.0}]] {
  set west_end [$die xMax]
  foreach bterm [$block getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      set west_end [expr {min($west_end, [[$bterm getBBox] xMin])}]
    }
  }
  add_label -position [list [expr {$west_end / double($dbu) - 3.0}] $y] -anchor "right center" -color gray -size 9 $prefix
}

# Pin markers sit outside the die, so the view gets a margin
set area [list [expr {[$die xMin] / double($dbu) - 10.0}] [expr {[$die yMin] / double($dbu) - 16.0}] \
  [expr {[$die xMax] / double($dbu) + 10.0}] [expr {[$die yMax] / double($dbu) + 10.0}]]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
exit
