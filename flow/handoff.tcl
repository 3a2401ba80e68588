set final $::env(FINAL_DIR)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# TIMING VIEW OF ONE CORNER
# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output. Both memories have a typical view only, which
# serves at every corner. The parasitics are the sign-off extraction of the
# same corner, so that the view and flat timing rest on the same wires. The
# shift views time the scan ports on scan_clk, as the top needs them in shift.
proc write_corner_view { corner mode } {
  global final out platform
  set tag [dict get { slow SS fast FF } $corner]
  foreach vt { LVT RVT SLVT } {
    foreach group { AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 } {
      lassign [split $group _] kind date
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_db $final/6_final.odb
  read_spef $::env(HANDOFF_SPEF)

  set ::clock_tree_built 1
  set ::handoff_mode $mode
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  set name dogfish_beq_[expr { $mode eq "shift" ? "shift_" : "" }][string tolower $tag]
  write_timing_model -library_name $name -cell_name dogfish_beq $out/$name.lib
  utl::info FLW 960 "Timing view $name.lib, worst setup slack [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps"
}

# ABSTRACT
# The tool blocks every layer in use over the whole die, M9 and the bump layer
# too, because of the supply pins. Its obstructions are replaced by M1 to M8
# over the die less the keep-out, where the block routes and meshes, so that
# the top may route over the M9 supply pins and place the PLL in the corner.
# The keep-out given to the top is the square on the placement blockage's
# width: the blockage reaches a fraction of a row higher, to whole rows, and
# the rails of the row above it stand in that strip. The LEF has no layer for
# the outline, so SIZE stays the rectangle and the corner is left empty on
# every layer, pins included.
proc write_abstract { } {
  global final out
  read_db $final/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] } { set keepout $box }
  }
  if { $keepout eq "" } { utl::error FLW 964 "No placement blockage in the southeast corner" }
  set corner_x [$keepout xMin]
  set corner_y [expr { [$keepout yMin] + [$keepout dx] }]

  set blocked {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 8 } { lappend blocked [$layer getName] }
  }

  set tool_lef $out/dogfish_beq.tool.lef
  write_abstract_lef -bloat_occupied_layers $tool_lef
  set text [read [set file [open $tool_lef]]]
  close $file
  file delete $tool_lef

  set obs [string first "\n  OBS\n" $text]
  if { $obs < 0 } { utl::error FLW 961 "write_abstract_lef gave no obstructions" }

  # The tool gives no symmetry, which leaves a placer only R0. The block may be
  # mirrored either way but not turned, because its layers keep their
  # directions.
  if { ![regexp {\n  SYMMETRY } $text] } {
    if { ![regsub {\n(  SIZE [^\n]*)\n} $text "\n\\1\n  SYMMETRY X Y ;\n" text] } {
      utl::error FLW 965 "write_abstract_lef gave no SIZE"
    }
    set obs [string first "\n  OBS\n" $text]
  }

  set west [list [$die xMin] [$die yMin] $corner_x [$die yMax]]
  set north [list $corner_x $corner_y [$die xMax] [$die yMax]]
  set lef [open $out/dogfish_beq.lef w]
  puts -nonewline $lef [string range $text 0 $obs]
  puts $lef "  OBS"
  foreach layer $blocked {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT [rect_microns {*}$west] ;"
    puts $lef "      RECT [rect_microns {*}$north] ;"
  }
  puts $lef "  END\nEND dogfish_beq\nEND LIBRARY"
  close $lef
  utl::info FLW 966 "Abstract keep-out [rect_microns $corner_x [$die yMin] [$die xMax] $corner_y] left open"

  write_pins $block $out/dogfish_beq.pins
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/dogfish_beq.v
}

proc rect_microns { args } {
  lmap value $args { format %.3f [ord::dbu_to_microns $value] }
}

# PIN ORDER
# South and north edges count from west to east, west and east edges from
# south to north. Positions are pin centres. Supply pins lie over the core on
# M9 and are listed in the abstract only.
proc write_pins { block file_name } {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in { POWER GROUND } } { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [$box xMin] <= [$die xMin] } {
          set edge west; set along $y
        } elseif { [$box xMax] >= [$die xMax] } {
          set edge east; set along $y
        } elseif { [$box yMin] <= [$die yMin] } {
          set edge south; set along $x
        } elseif { [$box yMax] >= [$die yMax] } {
          set edge north; set along $x
        } else {
          utl::error FLW 962 "[$bterm getName] lies on no edge of the die"
        }
        dict lappend pins $edge [list $along [$bterm getName] $x $y [[$box getTechLayer] getName]]
      }
    }
  }

  set file [open $file_name w]
  puts $file [format "%-16s %-6s %5s %10s %10s %s" "# pin" edge order x y layer]
  foreach edge { south east north west } {
    if { ![dict exists $pins $edge] } { continue }
    set order 0
    foreach pin [lsort -integer -index 0 [dict get $pins $edge]] {
      lassign $pin along name x y layer
      puts $file [format "%-16s %-6s %5d %10.3f %10.3f %s" $name $edge [incr order] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $layer]
    }
  }
  close $file
}

switch $::env(HANDOFF_STEP) {
  abstract { write_abstract }
  slow - fast { write_corner_view $::env(HANDOFF_STEP) func }
  shift_slow - shift_fast { write_corner_view [string range $::env(HANDOFF_STEP) 6 end] shift }
  default { utl::error FLW 963 "HANDOFF_STEP is $::env(HANDOFF_STEP), not abstract, slow, fast, shift_slow or shift_fast" }
}
