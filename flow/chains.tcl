source $::env(FLOW_SCRIPTS)/scan.tcl

scan_write_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_FILE)
