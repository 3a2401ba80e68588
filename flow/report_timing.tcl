set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

puts [format "%-12s %10s %12s %9s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" || $slack > 1e20 } { continue }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
    set worst [expr { min($worst, $slack) }]
  }
  puts [format "%-12s %10.1f %12.1f %9d" [get_name $clock] $worst $total $failing]
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields { fanout cap slew } -digits 1
