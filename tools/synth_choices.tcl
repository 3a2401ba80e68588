source tools/synth.tcl

# How each operator was built, for a later synthesis of a changed RTL that
# must be proved against this netlist's layout.
report_choices > [setting SYNTH_DIR]/synth_choices.txt
