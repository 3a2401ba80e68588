proc fail { message } {
  puts "POWER CORNER FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
  return $::env($name)
}

# INSTANCE POWER AT ONE CORNER
# The power of each instance at the corner that CORNER names, on the
# workload's activity of the last sign-off run (its activity folder holds a
# script that annotates every pin), with that run's parasitics of the same
# corner and the functional constraints. The output has the columns of
# sign-off's own power/instances.tsv, so that the drop split can read either.
set corner [setting CORNER]
set design [setting DESIGN]
set spef [setting SPEF]
set sdc [setting SDC]
set activity [setting ACTIVITY]
set out [setting OUT]
foreach file [list $design $spef $sdc $activity] {
  if { ![file readable $file] } { fail "$file can't be read" }
}
set platform [setting FLOW_HOME]/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] { read_liberty $file }
}
# Both memories have a typical view only, which serves at every corner.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $design
read_spef $spef
set ::clock_tree_built 1
if { [catch { source $sdc } message] } { fail "$sdc stops: $message" }
set_propagated_clock [all_clocks]
namespace eval ::so {}
if { [catch { source $activity } message] } { fail "$activity stops: $message" }

set scene [sta::cmd_scene]
set channel [open $out w]
puts $channel [join { instance cell internal_w switching_w leakage_w total_w } \t]
set sums { 0.0 0.0 0.0 0.0 }
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set values [sta::instance_power $inst $scene]
  if { [llength $values] != 4 } { fail "no power of [get_full_name $inst]: $values" }
  puts $channel [join [concat [list [get_full_name $inst] $cell] $values] \t]
  set sums [lmap sum $sums value $values { expr { $sum + $value } }]
  incr count
}
close $channel
lassign $sums internal switching leakage total
puts [format "POWER CORNER: %s, %d instances, %.2f mW (internal %.2f, switching %.2f, leakage %.3f), written to %s" \
  $corner $count [expr { $total * 1e3 }] [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] \
  [expr { $leakage * 1e3 }] $out]
