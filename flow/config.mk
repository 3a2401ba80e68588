export DESIGN_NAME     = dogfish_beq
export DESIGN_NICKNAME = dogfish_beq
export PLATFORM        = asap7

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    := $(abspath $(FLOW_SCRIPTS)/../build/flow)

# SYNTHESIS
# The netlist comes from our own synthesis run; the stock synthesis only copies it.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE           ?= $(abspath $(FLOW_SCRIPTS)/../constraints/flow.sdc)

# LIBRARIES AND CORNERS
# LVT first, so tie cells, hold buffers and fill come from LVT. SLVT is left to
# repair after placement.
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast
export MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns its own list after this file is read. Flops without a
# scan twin stay out so that every register can take the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# FLOORPLAN
# The outline is fixed. It is the 1.3:1 die that gave 53% of the core less the
# keep-out for the frozen netlist, snapped to whole rows and sites.
export DIE_AREA            = 0 0 185.004 142.290
export CORE_AREA           = 2.160 2.160 182.844 140.130
export KEEPOUT_SHARE       = 0.2
export MACRO_CHANNEL       = 12
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_done.tcl
export MAX_ROUTING_LAYER   = M7
export REMOVE_ABC_BUFFERS  = 0
export SKIP_LAST_GASP      = 1

# SCAN
export SCAN_CHAINS                    = 16
export SCAN_CHAIN_FILE                = $(BUILD_DIR)/chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/chains.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# cts.tcl builds the trunks, the branches and the trees, and balances them; the
# stock call then only keeps the tree.
export PRE_CTS_TCL              = $(FLOW_SCRIPTS)/cts.tcl
export CTS_ARGS                 = -keep_tree -apply_ndr none
export CLOCK_GATE_CELL          = ICGx4_ASAP7_75t_L
export CLOCK_TRUNK_CELL         = BUFx16f_ASAP7_75t_L
export CLOCK_BRANCH_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL         = BUFx4_ASAP7_75t_L
export CLOCK_TREE_CELLS         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_MAX_SKEW           = 40
export CLOCK_BALANCE_TOLERANCE  = 12
# The routed port register branches arrive 20 to 27 ps later against the
# clk_fast mean than the placement estimate that balances them (release 1.4
# and the first release 1.6 build), so they are balanced this much early.
export CLOCK_BRANCH_ALLOWANCE   = 20
export MACRO_CLOCK_LEVELS       = 2
export MACRO_READ_CLOCK_LEVELS  = 1

# TIMING REPAIR AFTER THE TREE
# Both corners are loaded, so setup is repaired at SS and hold at FF.
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(FLOW_SCRIPTS)/cts_repair.tcl
export REPAIR_SDC               = $(SDC_FILE)
export SETUP_SLACK_MARGIN       = 10
export HOLD_SLACK_MARGIN        = 15
export MEMORY_HOLD_MARGIN_FAST  = 0
export MEMORY_HOLD_MARGIN_SLOW  = 31
export SCAN_HOP_LENGTH          = 10
export SCAN_HOP_CELL            = BUFx2_ASAP7_75t_L
export PORT_CELL_DISTANCE       = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_SCRIPTS)/grt.tcl

# DETAILED ROUTE
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
# The fakeregfile has no GDS of its own. The platform gives M8 and M9 no
# resistance, which stops the drop analysis of the final report.
export GDS_ALLOW_EMPTY          = fake.*
export PRE_FINAL_REPORT_TCL     = $(FLOW_SCRIPTS)/final.tcl
