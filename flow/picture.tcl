set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)

# The display settings are usable only once the GUI runs, so the drawing is
# handed to it, offscreen.
proc draw_layout {} {
  set block [ord::get_db_block]

  # Wires, straps and fill are hidden: the standard cells are drawn as their
  # placement density, which reads at any width where single cells do not.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false

  # MACROS
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { gui::highlight_inst [$inst getName] 3 }
  }

  # CLOCK TREE
  # Trunks, branches and buffer levels down to the leaf buffers, in blue. The
  # leaf nets to the registers would cover the density map, so they are left out.
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ([$master isSequential] || [$master isBlock]) } { set leaf 1 }
    }
    if { !$leaf } { gui::highlight_net [$net getName] 7 }
  }

  # SCALE
  # The legend stands at the top right corner of the picture, so a margin on
  # the right keeps it off the die.
  set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600 }]
  lassign [ord::get_die_area] x0 y0 x1 y1
  set margin [expr { 0.22 * ($x1 - $x0) }]
  set resolution [expr { ($x1 - $x0 + $margin + 2) / $width }]

  # DENSITY
  # Bins are a whole number of pixels and fully opaque. Partly transparent
  # bins overlap at their edges and draw a grid over the picture.
  set bin [expr { 12 * $resolution }]
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX $bin
  gui::set_heatmap Placement GridY $bin
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement Alpha 255
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild

  save_image -area [list [expr { $x0 - 1 }] [expr { $y0 - 1 }] [expr { $x1 + $margin + 1 }] [expr { $y1 + 1 }]] \
    -resolution $resolution $::env(IMAGE_FILE)
}
gui::show draw_layout false
