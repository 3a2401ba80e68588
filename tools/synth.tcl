proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { error "synthesis needs $name" }
  return $default
}

set top      [setting DESIGN_NAME]
set out      [setting SYNTH_DIR]
set sdc      [setting SYNTH_SDC]
set sources  [setting SYNTH_SOURCES]
set params   [setting SYNTH_PARAMS " "]
set vts      [setting SYNTH_VT "LVT RVT"]
set lib_dir  [setting FLOW_HOME]/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner only. Each threshold flavour is read whole; the macros come last
# because the first file read sets the time unit.
set libs {}
foreach vt $vts {
  set tag [string map { VT "" } $vt]
  foreach group { AO INVBUF OA SIMPLE } {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib
read_liberty {*}$libs

# CELLS KEPT OUT
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) would stop
# the scan swap after the floorplan, so every flop must be DFFHQN or DFFLQN.
set_dont_use -quiet {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF* DHL* DLL*
}

# REGISTERS
# The RTL check at sign-off pairs registers by name, so constant, equal and
# complementary registers must survive synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# SOURCES
set read_args [list -top $top]
foreach param $params { lappend read_args -parameter $param }
read_rtl {*}$read_args {*}$sources
# The constraints source the sign-off helper for port budgets, so its folder
# must be readable.
read_sdc -read_dir /opt/signoff $sdc

# The divider gates stay as instantiated, including the always-open fast one.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -effort medium -stages $out/stages

report_results
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist $out/synth.v
