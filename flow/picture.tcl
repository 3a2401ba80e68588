set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)

# The display settings are usable only once the GUI runs, so the drawing is
# handed to it, offscreen.
proc draw_layout {} {
  # Power straps, signal wires and fill hide the cells and the clock tree.
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600 }]
  set die [ord::get_die_area]
  set resolution [expr { ([lindex $die 2] - [lindex $die 0]) / $width }]
  save_image -resolution $resolution $::env(IMAGE_FILE)
}
gui::show draw_layout false
