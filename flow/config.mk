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
# The outline is derived from the netlist by outline.tcl into outline.mk.
export OUTLINE_FILE        = $(BUILD_DIR)/outline.mk
export POST_SYNTH_TCL      = $(FLOW_SCRIPTS)/outline.tcl
-include $(OUTLINE_FILE)
export OUTLINE_ASPECT      = 1.3
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_MARGIN      = 2.16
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
