# Picture of a placed DEF for the README

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# One colour for each unit
set group 0
foreach unit {u_ahb u_cdc u_thread u_fetch u_issue u_regfile u_sad0 u_sad1 u_bfly u_lsu} {
  select -type Inst -name "${unit}.*" -highlight [expr {$group % 8}]
  incr group
}
gui::clear_selections

# Without -area the whole view is drawn, which fails offscreen
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
exit
