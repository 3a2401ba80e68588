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

SIGNOFF_CONFIG := signoff/dogfish_beq.toml

.PHONY: all
all: ci-flow eqcheck check-floorplan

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

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pdn.tcl flow/pdn_done.tcl $(FLOW_SDC),)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/config.mk flow/scan.tcl flow/stitch.tcl flow/chains.tcl flow/pins.tcl flow/report_timing.tcl,)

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
	ODB_FILE=$@ NETLIST_FILE=$(BUILD)/place.v $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/place_netlist.log 2>&1
	ODB_FILE=$@ SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/place_timing.txt 2>&1
	@sed -n '/^clock /,/^clk_cap/p' $(BUILD)/place_timing.txt

# FLOW CHECKS
# Unmatched constraints, unconstrained endpoints, illegal macros and open
# supply pins fail the flow.
.PHONY: ci-flow flow-checks
ci-flow: flow-checks

flow-checks: $(BUILD)/place.odb
	ODB_FILE=$(BUILD)/place.odb SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/checks.tcl > $(BUILD)/checks.log 2>&1 || { grep -E "^FAIL|Error" $(BUILD)/checks.log; exit 1; }
	@grep -E "^FAIL|Flow checks" $(BUILD)/checks.log

# EQUIVALENCE
# The placed netlist, scan and repair included, against the RTL with scan_en low.
.PHONY: eqcheck
eqcheck: $(BUILD)/place.odb
	THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) SYNTH_STAGES=$(BUILD)/stages \
	  $(EQUIV_RUN) $(BUILD)/place.v $(BUILD)/equiv dogfish_beq "TAPS=$(TAPS)" $(RTL_FILES)

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DEF=$(BUILD)/floorplan.def PLACED_DEF=$(BUILD)/place.def \
                  CHAIN_FILE=$(BUILD)/chains.txt SDC_FILE=$(FLOW_SDC) \
                  openroad -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/place.odb check-floorplan-bad
	FLOW_CONFIG=flow/config.mk $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1 || { grep -E "^FAIL|Error" $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL)|check" $(BUILD)/check_floorplan.log

# The bad case routes signals on M8: the check must fail, on that rule.
check-floorplan-bad: $(BUILD)/place.odb
	@if FLOW_CONFIG=tests/cases/floorplan_bad/config.mk $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad input"; exit 1; fi
	@grep -q "^FAIL  flow top signal layer M8" $(BUILD)/check_floorplan_bad.log || \
	  { echo "floorplan check failed on the bad input for another reason"; tail -5 $(BUILD)/check_floorplan_bad.log; exit 1; }
	@echo "floorplan check fails on the bad input, as it must"

# SCAN SHIFT SIMULATION
# Patterns go through every chain of the latest netlist in shift mode and are
# checked at scan_out and at each register against the chain list. The bad
# case swaps two registers of the list, and the simulation must name them.
SCAN_NETLIST    ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/route.v $(BUILD)/cts.v) $(BUILD)/place.v)
SCAN_CHAIN_LIST ?= $(BUILD)/chains.txt
SCAN_WORK       := build/verif/scan
SCAN_SETUP       = python3 tb/scan_setup.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
                   --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-sim scan-sim-bad
scan-sim: scan-sim-bad
	$(SCAN_SETUP) --out $(SCAN_WORK)/run
	$(NETLIST_SIM_RUN) -f $(SCAN_WORK)/run/files.f --top beq_scan_tb > $(SCAN_WORK)/run/sim.log 2>&1 || \
	  { grep -E "^(chain|scan_out)" $(SCAN_WORK)/run/sim.log | head -10; tail -3 $(SCAN_WORK)/run/sim.log; exit 1; }
	@grep -q "^SCAN PASS" $(SCAN_WORK)/run/sim.log || { tail -5 $(SCAN_WORK)/run/sim.log; exit 1; }
	@grep -E "checks|SCAN" $(SCAN_WORK)/run/sim.log

scan-sim-bad:
	$(SCAN_SETUP) --swap 1:10 --out $(SCAN_WORK)/bad
	@if $(NETLIST_SIM_RUN) -f $(SCAN_WORK)/bad/files.f --top beq_scan_tb > $(SCAN_WORK)/bad/sim.log 2>&1; then \
	  echo "scan simulation passed a bad chain list"; exit 1; fi
	@grep -q "^chain 1 position 1[01] " $(SCAN_WORK)/bad/sim.log || \
	  { echo "scan simulation failed on the bad chain list for another reason"; tail -5 $(SCAN_WORK)/bad/sim.log; exit 1; }
	@echo "scan simulation fails on a chain list with two registers swapped, as it must"

# EARLY SIGN-OFF
.PHONY: early
early: $(BUILD)/place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# CONTINUOUS INTEGRATION
.PHONY: ci ci-function
ci-function:
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-function

ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check-floorplan
