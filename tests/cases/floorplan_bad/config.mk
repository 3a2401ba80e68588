export KEEPOUT_SHARE       = 0.2
export SCAN_CHAINS         = 16
export MAX_ROUTING_LAYER   = M8
