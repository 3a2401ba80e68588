# The synthesis of tools/synth.tcl with its operators built as the earlier
# run whose choices SYNTH_LIKE names, so that the netlist of a small change
# can be proved against the layout of that run.
set like [file normalize $::env(SYNTH_LIKE)]
rename synthesize synthesize_plain
proc synthesize { args } { synthesize_plain {*}$args -like $::like }
source tools/synth.tcl
