include tools/tools.mk

THREADS   ?= 4
TAPS      ?= 7
BUILD     := build/flow
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC  ?= constraints/flow.sdc

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/dogfish_beq/base
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
             WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
             SDC_FILE=$(abspath $(FLOW_SDC))

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,TAPS=$(TAPS))

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(BUILD)/synth.v flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pdn.tcl $(FLOW_SDC),)

$(BUILD)/place.stamp: FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/config.mk flow/scan.tcl flow/stitch.tcl flow/pins.tcl,)

# SYNTHESIS
.PHONY: synth
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "$(FLOW_SDC) is missing"; exit 1; }
	DESIGN_NAME=dogfish_beq SYNTH_DIR=$(BUILD) SYNTH_SDC=$(FLOW_SDC) SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_PARAMS="TAPS=$(TAPS)" SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(BUILD)/synth.log

# FLOORPLAN
.PHONY: floorplan
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/synth.v
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	ODB_FILE=$@ DEF_FILE=$(BUILD)/floorplan.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/floorplan_def.log 2>&1

# PLACEMENT
.PHONY: place
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/place.stamp $(BUILD)/floorplan.odb
	$(ORFS) do-place
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(BUILD)/scan.odb
	cp $(RESULTS)/3_place.odb $@
	ODB_FILE=$(BUILD)/scan.odb DEF_FILE=$(BUILD)/scan.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/scan_def.log 2>&1
	ODB_FILE=$@ DEF_FILE=$(BUILD)/place.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/place_def.log 2>&1
