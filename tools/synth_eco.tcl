# The synthesis of tools/synth.tcl, for the ECO. SYNTH_LIKE builds the
# operators as the earlier run whose choices it names, so that the netlist of
# a small change can be proved against the layout of that run. SYNTH_WORDS
# also writes the design as read, in word-level cells with the netlist's
# flip-flops, as a reference for netlists whose arithmetic is built otherwise.
# SYNTH_CHOICES writes how each operator was built. None of them changes the
# netlist of a run without SYNTH_LIKE.
set extra {}
if { [info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne "" } {
  lappend extra -like [file normalize $::env(SYNTH_LIKE)]
}
if { [info exists ::env(SYNTH_WORDS)] && $::env(SYNTH_WORDS) ne "" } {
  lappend extra -words [file normalize $::env(SYNTH_WORDS)]
}
rename synthesize synthesize_plain
proc synthesize { args } { synthesize_plain {*}$args {*}$::extra }

source tools/synth.tcl

if { [info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne "" } {
  report_choices > $::env(SYNTH_CHOICES)
}
