set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/scan.tcl
scan_write_chains $::env(SCAN_CHAINS) $::env(CHAIN_FILE)
