source $::env(FLOW_SCRIPTS)/scan.tcl

scan_stitch $::env(SCAN_CHAINS)
