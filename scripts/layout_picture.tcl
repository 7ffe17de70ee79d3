set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(OTX_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# without an area the window has no size yet in a session without a screen, and nothing is drawn
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1600 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  $::env(OTX_PICTURE)
exit
