# picture of a placed or routed level:
# openroad -gui -exit scripts/layout_picture.tcl, with DEF, PICTURE and MACRO_LEFS in the environment
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# about 1000 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] $::env(PICTURE)
