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
all: ci-flow equivalence check-floorplan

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
	$(call stamp,$(BUILD)/synth.v flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pdn.tcl flow/pdn_done.tcl $(FLOW_SDC),)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/config.mk flow/scan.tcl flow/stitch.tcl flow/chains.tcl flow/pins.tcl flow/report_timing.tcl,)

# The hand-off constraints are read only by the views, so they rebuild no stage.
SDC_FILES := $(filter-out constraints/handoff.sdc,$(wildcard constraints/*.sdc))

$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb
	$(call stamp,$(BUILD)/place.odb $(BUILD)/place.sdc flow/config.mk flow/cts.tcl flow/clock_util.tcl flow/cts_repair.tcl flow/scan.tcl flow/hold_classes.tcl flow/port_cells.tcl $(SDC_FILES),)

$(BUILD)/grt.stamp: FORCE $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb $(BUILD)/cts.sdc flow/config.mk flow/grt.tcl flow/picture.tcl,)

$(BUILD)/route.stamp: FORCE $(BUILD)/grt.odb
	$(call stamp,$(BUILD)/grt.odb $(BUILD)/grt.sdc flow/config.mk,)

$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	$(call stamp,$(BUILD)/route.odb $(BUILD)/route.sdc flow/config.mk flow/eco.tcl flow/clock_util.tcl flow/port_cells.tcl $(SDC_FILES),)

$(BUILD)/final.stamp: FORCE $(BUILD)/eco.odb
	$(call stamp,$(BUILD)/eco.odb $(BUILD)/eco.sdc flow/config.mk flow/final.tcl flow/scan.tcl flow/write_chains.tcl flow/gds_outline.py scripts/keepout.py $(FLOW_SDC),)

# SYNTHESIS
.PHONY: synth
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "$(FLOW_SDC) is missing"; exit 1; }
	DESIGN_NAME=dogfish_beq SYNTH_DIR=$(BUILD) SYNTH_SDC=$(FLOW_SDC) SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_PARAMS="TAPS=$(TAPS)" SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log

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
	cp $(RESULTS)/3_place.sdc $(BUILD)/place.sdc
	ODB_FILE=$(BUILD)/scan.odb DEF_FILE=$(BUILD)/scan.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/scan_def.log 2>&1
	ODB_FILE=$@ DEF_FILE=$(BUILD)/place.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/place_def.log 2>&1
	ODB_FILE=$@ NETLIST_FILE=$(BUILD)/place.v $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/place_netlist.log 2>&1
	ODB_FILE=$@ SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) flow/report_timing.tcl > $(BUILD)/place_timing.txt 2>&1
	@sed -n '/^clock /,/^clk_cap/p' $(BUILD)/place_timing.txt

# CLOCK TREE AND TIMING REPAIR
# Each stage after placement starts from the database that the stage before
# saved in $(BUILD), so it does not depend on what is left in the stock flow's
# folders.
.PHONY: cts grt route eco final gds
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/cts.stamp $(BUILD)/place.odb
	cp $(BUILD)/place.odb $(RESULTS)/3_place.odb
	cp $(BUILD)/place.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	ODB_FILE=$@ DEF_FILE=$(BUILD)/cts.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/cts_def.log 2>&1
	@grep -E "FLW-09(3[0-4]|40)|^tns|^wns|^worst slack" $(ORFS_WORK)/logs/asap7/dogfish_beq/base/4_1_cts.log

# GLOBAL ROUTE
grt: $(BUILD)/grt.odb

$(BUILD)/grt.odb: $(BUILD)/grt.stamp $(BUILD)/cts.odb
	cp $(BUILD)/cts.odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/grt.sdc
	cp $(ORFS_WORK)/reports/asap7/dogfish_beq/base/congestion.rpt $(BUILD)/grt_congestion.rpt
	ODB_FILE=$@ DEF_FILE=$(BUILD)/grt.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/grt_def.log 2>&1
	$(PICTURE) DEF_FILE=$(BUILD)/grt.def IMAGE_FILE=$(BUILD)/grt.png \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/grt_picture.log 2>&1
	@grep -E "GRT-0096|GRT-0101|overflow|^tns|^wns" $(ORFS_WORK)/logs/asap7/dogfish_beq/base/5_1_grt.log | tail -8

# DETAILED ROUTE
route: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/route.stamp $(BUILD)/grt.odb
	cp $(BUILD)/grt.odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(BUILD)/route.sdc
	ODB_FILE=$@ DEF_FILE=$(BUILD)/route.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/route_def.log 2>&1
	@grep -E "DRT-0199|violations" $(ORFS_WORK)/logs/asap7/dogfish_beq/base/5_2_route.log | tail -3

# ECO
# The last setup, hold and slew misses on the routed database, repaired and
# routed again in place: first with the flow's constraints, then in scan shift,
# whose clk_cap registers take the root clock through the mux.
ECO = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)

eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/eco.stamp $(BUILD)/route.odb
	$(ECO) RUN_LOG_NAME_STEM=eco_func ECO_SDC=$(abspath $(FLOW_SDC)) \
	  ODB_IN=$(abspath $(BUILD)/route.odb) ODB_OUT=$(abspath $(BUILD)/eco_func.odb) > $(BUILD)/eco_func.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_func.log; exit 1; }
	$(ECO) RUN_LOG_NAME_STEM=eco_shift ECO_SDC=$(abspath constraints/shift.sdc) \
	  ODB_IN=$(abspath $(BUILD)/eco_func.odb) ODB_OUT=$(abspath $@) > $(BUILD)/eco_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_shift.log; exit 1; }
	cp $(BUILD)/route.sdc $(BUILD)/eco.sdc
	ODB_FILE=$@ DEF_FILE=$(BUILD)/eco.def $(PNR_RUN) flow/write_def.tcl > $(BUILD)/eco_def.log 2>&1
	@grep -h "^ECO" $(BUILD)/eco_func.log $(BUILD)/eco_shift.log

# FINAL DATABASE AND GDS
final: $(BUILD)/6_final.def

$(BUILD)/6_final.def: $(BUILD)/final.stamp $(BUILD)/eco.odb
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	cp $(BUILD)/eco.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(RESULTS)/$$file $(BUILD)/$$file; done
	python3 flow/gds_outline.py --def $(BUILD)/6_final.def --gds $(RESULTS)/6_final.gds --out $(BUILD)/6_final.gds
	ODB_FILE=$(BUILD)/6_final.odb CHAIN_FILE=$(BUILD)/chains_final.txt SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
	  FLOW_SCRIPTS=$(abspath flow) SCAN_CHAINS=16 $(PNR_RUN) flow/write_chains.tcl > $(BUILD)/chains_final.log 2>&1 \
	  || { tail -5 $(BUILD)/chains_final.log; exit 1; }

gds: $(BUILD)/6_final.def

# PICTURES
# The router draws no picture: OpenROAD draws it from the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME)

.PHONY: picture
picture: $(BUILD)/6_final.def
	$(PICTURE) DEF_FILE=$(BUILD)/6_final.def IMAGE_FILE=$(BUILD)/layout.png IMAGE_WIDTH=640 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	cp $(BUILD)/layout.png doc/layout.png

# CELLS BY KIND
# The cells that each stage adds or removes, from the synthesized netlist to
# the final database, by the names and masters that the flow's steps give
# them. The ECO's function pass is saved only as a database, so its DEF is
# written here. The hold cells of the final database are then split by the
# pass that added them and by the first register, macro pin or output port
# that their output reaches. KINDS_BUILD takes the stages of another build.
KINDS_BUILD ?= $(BUILD)
KINDS_OUT   ?= $(KINDS_BUILD)/cell_kinds
KINDS_BAD   := tests/cases/cell_kinds_bad
CELL_KINDS   = python3 scripts/cell_kinds.py --config flow/config.mk --eco flow/eco.tcl

.PHONY: cell-kinds cell-kinds-bad
cell-kinds: $(KINDS_BUILD)/6_final.def cell-kinds-bad
	@mkdir -p $(KINDS_OUT)
	ODB_FILE=$(KINDS_BUILD)/eco_func.odb DEF_FILE=$(KINDS_OUT)/eco_func.def \
	  $(PNR_RUN) flow/write_def.tcl > $(KINDS_OUT)/eco_func_def.log 2>&1 || { tail -5 $(KINDS_OUT)/eco_func_def.log; exit 1; }
	$(CELL_KINDS) --netlist $(KINDS_BUILD)/synth.v \
	  $(foreach stage,floorplan scan place cts grt route,--stage $(stage)=$(KINDS_BUILD)/$(stage).def) \
	  --stage eco_func=$(KINDS_OUT)/eco_func.def --stage eco_shift=$(KINDS_BUILD)/eco.def \
	  --stage final=$(KINDS_BUILD)/6_final.def > $(KINDS_OUT)/cell_kinds.txt; \
	  status=$$?; cat $(KINDS_OUT)/cell_kinds.txt; exit $$status

# The first bad case adds a cell at global route under a name that no step of
# the flow gives, and the second adds two hold cells at the clock tree, one of
# which drives nothing. The third adds the first case's cell in a function
# ECO, whose netlist change names no such cell. The count must fail on each.
cell-kinds-bad:
	@mkdir -p $(KINDS_OUT)
	@if $(CELL_KINDS) --netlist $(KINDS_BAD)/synth.v \
	  $(foreach stage,floorplan scan place cts,--stage $(stage)=$(KINDS_BAD)/floorplan.def) \
	  $(foreach stage,grt route eco_func eco_shift final,--stage $(stage)=$(KINDS_BAD)/grt.def) \
	  > $(KINDS_OUT)/cell_kinds_bad.log 2>&1; then \
	  echo "cell count passed a cell of no kind"; exit 1; fi
	@grep -q "^CELL KINDS FAIL: grt split12 (BUFx4_ASAP7_75t_R) matches no kind$$" $(KINDS_OUT)/cell_kinds_bad.log || \
	  { echo "cell count failed on the bad input for another reason"; cat $(KINDS_OUT)/cell_kinds_bad.log; exit 1; }
	@echo "cell count fails on a cell of no kind, as it must"
	@if $(CELL_KINDS) --netlist $(KINDS_BAD)/synth.v \
	  $(foreach stage,floorplan scan place,--stage $(stage)=$(KINDS_BAD)/floorplan.def) \
	  $(foreach stage,cts grt route eco_func eco_shift final,--stage $(stage)=$(KINDS_BAD)/hold_dangling.def) \
	  > $(KINDS_OUT)/cell_kinds_bad_hold.log 2>&1; then \
	  echo "cell count passed a hold cell that drives nothing"; exit 1; fi
	@grep -q "^CELL KINDS FAIL: hold cell hold2 (BUFx2_ASAP7_75t_R) reaches no register, macro or output port$$" \
	  $(KINDS_OUT)/cell_kinds_bad_hold.log || \
	  { echo "cell count failed on the dangling hold cell for another reason"; cat $(KINDS_OUT)/cell_kinds_bad_hold.log; exit 1; }
	@echo "cell count fails on a hold cell that drives nothing, as it must"
	@if $(CELL_KINDS) --netlist $(KINDS_BAD)/synth.v \
	  $(foreach stage,floorplan scan place cts grt route eco_func eco_shift final,--stage $(stage)=$(KINDS_BAD)/floorplan.def) \
	  --stage function_eco=$(KINDS_BAD)/grt.def > $(KINDS_OUT)/cell_kinds_bad_function.log 2>&1; then \
	  echo "cell count passed a function ECO cell that the netlist change does not name"; exit 1; fi
	@grep -q "^CELL KINDS FAIL: function_eco split12 (BUFx4_ASAP7_75t_R) matches no kind$$" \
	  $(KINDS_OUT)/cell_kinds_bad_function.log || \
	  { echo "cell count failed on the function ECO's bad input for another reason"; cat $(KINDS_OUT)/cell_kinds_bad_function.log; exit 1; }
	@echo "cell count fails on a function ECO cell that the netlist change does not name, as it must"

# HAND-OFF VIEWS
# The views for the chip's top level, from the final database: the abstract,
# the pin order and the netlist in one router session, then each corner's
# timing view of each mode in a session of its own on that corner's sign-off
# parasitics. The crossing reports follow.
# BUILD_FINAL takes the final database of another build, HANDOFF another
# output folder, SIGNOFF_FINAL the sign-off run of that database.
BUILD_FINAL   ?= $(BUILD)
HANDOFF       ?= build/handoff
SIGNOFF_FINAL ?= $(BUILD_FINAL)/../signoff/dogfish_beq
PARASITICS     = $(SIGNOFF_FINAL)/parasitics
HANDOFF_VIEW   = FINAL_DIR=$(abspath $(BUILD_FINAL)) HANDOFF_DIR=$(abspath $(HANDOFF)) FLOW_HOME=$(FLOW_HOME) \
                 HANDOFF_SDC=$(abspath constraints/handoff.sdc) $(PNR_RUN) flow/handoff.tcl
CHECK_HANDOFF  = python3 scripts/check_handoff.py --rtl rtl/dogfish_beq.sv --def $(BUILD_FINAL)/6_final.def

.PHONY: handoff check-handoff check-handoff-bad handoff-crossings crossings-doc
handoff: $(BUILD_FINAL)/6_final.def
	@rm -rf $(HANDOFF)/dogfish_beq* $(HANDOFF)/constraints $(HANDOFF)/crossings
	@mkdir -p $(HANDOFF)/constraints $(HANDOFF)/logs
	python3 scripts/handoff_inputs.py --def $(BUILD_FINAL)/6_final.def --report $(SIGNOFF_FINAL)/report.json \
	  --spef $(PARASITICS)/SS.spef $(PARASITICS)/FF.spef
	@for step in abstract:SS slow:SS fast:FF shift_slow:SS shift_fast:FF; do \
	  echo "handoff $${step%:*}"; \
	  HANDOFF_STEP=$${step%:*} HANDOFF_SPEF=$(abspath $(PARASITICS))/$${step#*:}.spef $(HANDOFF_VIEW) \
	    > $(HANDOFF)/logs/$${step%:*}.log 2>&1 || { tail -5 $(HANDOFF)/logs/$${step%:*}.log; exit 1; }; done
	cp $(BUILD_FINAL)/6_final.gds $(HANDOFF)/dogfish_beq.gds
	python3 scripts/check_gds_keepout.py --def $(BUILD_FINAL)/6_final.def $(HANDOFF)/dogfish_beq.gds
	cp $(PARASITICS)/SS.spef $(HANDOFF)/dogfish_beq_ss.spef
	cp $(PARASITICS)/FF.spef $(HANDOFF)/dogfish_beq_ff.spef
	cp $(BUILD_FINAL)/chains_final.txt $(HANDOFF)/dogfish_beq_chains.txt
	cp constraints/func.sdc constraints/shift.sdc \
	  $$(sed -n 's|^source \$$constraints/|constraints/|p' constraints/func.sdc constraints/shift.sdc | sort -u) $(HANDOFF)/constraints/
	$(MAKE) --no-print-directory check-handoff
	$(MAKE) --no-print-directory handoff-crossings

check-handoff: check-handoff-bad
	$(CHECK_HANDOFF) --lef $(HANDOFF)/dogfish_beq.lef --pins $(HANDOFF)/dogfish_beq.pins \
	  --lib $(HANDOFF)/dogfish_beq_ss.lib --lib $(HANDOFF)/dogfish_beq_ff.lib

# The bad case obstructs the keep-out as release 1.3 did, puts tap_valid on the south edge
# and turns mac_ready into an input in the abstract, and gives mac_data 63 bits
# and no arcs in the timing view. The check must fail on both views.
check-handoff-bad: $(BUILD_FINAL)/6_final.def
	@mkdir -p $(HANDOFF)/logs
	@if $(CHECK_HANDOFF) --lef tests/cases/handoff_bad/dogfish_beq.lef --lib tests/cases/handoff_bad/dogfish_beq.lib \
	  --pins tests/cases/handoff_bad/dogfish_beq.pins > $(HANDOFF)/logs/check_bad.log 2>&1; then \
	  echo "hand-off check passed bad views"; exit 1; fi
	@grep -q "^FAIL  lef keep-out .* is obstructed on M1$$" $(HANDOFF)/logs/check_bad.log && \
	  grep -q "^FAIL  lib .*: port mac_data is input of width 63, not input of 64$$" $(HANDOFF)/logs/check_bad.log || \
	  { echo "hand-off check failed on the bad views for another reason"; cat $(HANDOFF)/logs/check_bad.log; exit 1; }
	@echo "hand-off check fails on the bad views, as it must"

# The crossing reports of requirements item 9, at SS and FF on the sign-off
# parasitics, with their table. A report that fails still leaves its files and
# the table, and then fails the target. CROSSINGS_DOC takes the table for the
# documents.
CROSSINGS_DOC  ?= doc/crossings.rst
CROSSING_TABLE  = python3 scripts/handoff_crossings.py --reports $(HANDOFF)/crossings --layout $(BUILD_FINAL)/6_final.def

handoff-crossings: $(BUILD_FINAL)/6_final.def
	@mkdir -p $(HANDOFF)/crossings
	@FLOW_HOME=$(FLOW_HOME) scripts/crossing_reports.sh $(BUILD_FINAL)/6_final.def $(HANDOFF)/crossings \
	  $(PARASITICS)/SS.spef $(PARASITICS)/FF.spef; status=$$?; \
	  $(CROSSING_TABLE) --out $(HANDOFF)/crossings/crossings.rst || status=1; exit $$status

crossings-doc:
	$(CROSSING_TABLE) --out $(CROSSINGS_DOC)

# TIMING VIEWS AGAINST FLAT TIMING
# Each view of each mode and corner as one instance, with the block's own
# clocks, drivers, loads, cell derates and port budgets, against the flat
# block on the same parasitics. A port whose slack through the view is more
# than VIEWS_TOLERANCE ps above its flat slack fails, and so does a port that
# is timed flat but not through the view. The flat session runs in OpenROAD,
# which reads the DEF; the view session needs no layout and runs in OpenSTA.
VIEWS_TOLERANCE ?= 3
VIEWS_WORK       = $(HANDOFF)/views
VIEWS_TIMING     = FLOW_HOME=$(FLOW_HOME)
VIEWS_FLAT       = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/views_timing.tcl
VIEWS_VIEW       = sta -no_init -no_splash -threads $(THREADS) -exit scripts/views_timing.tcl
VIEWS_CHECK      = python3 scripts/views_check.py --tolerance $(VIEWS_TOLERANCE)
# Ports whose worst paths are written out in full, flat and through the view.
VIEWS_REPORT    ?= scan_in[6] scan_in[12] cap_data[10]
# Every port is compared in both modes, with one tolerance and no margin for
# the top to keep. The flat session of shift mode reads the clock gates
# without their conditional arcs (see scripts/views_timing.tcl); with those
# arcs the search from scan_mode, held by case analysis, did not end.
.PHONY: check-views check-views-bad
check-views: $(BUILD_FINAL)/6_final.def
	@mkdir -p $(VIEWS_WORK)
	@for run in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  mode=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); tag=$${run##*:}; name=$${mode}_$$corner; \
	  view=$(HANDOFF)/dogfish_beq_$$(test $$mode = shift && echo shift_)$$(echo $$tag | tr A-Z a-z).lib; \
	  echo "views $$mode $$corner flat"; \
	  $(VIEWS_TIMING) STEP=flat CORNER=$$corner OUT=$(VIEWS_WORK)/flat_$$name.tsv DESIGN=$(BUILD_FINAL)/6_final.def \
	    SPEF=$(PARASITICS)/$$tag.spef SDC=constraints/$$mode.sdc REPORT="$(VIEWS_REPORT)" $(VIEWS_FLAT) > $(VIEWS_WORK)/flat_$$name.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/flat_$$name.log; exit 1; }; \
	  echo "views $$mode $$corner view"; \
	  $(VIEWS_TIMING) STEP=view CORNER=$$corner OUT=$(VIEWS_WORK)/view_$$name.tsv VIEW=$$view FLAT=$(VIEWS_WORK)/flat_$$name.tsv \
	    REPORT="$(VIEWS_REPORT)" $(VIEWS_VIEW) > $(VIEWS_WORK)/view_$$name.log 2>&1 || { tail -5 $(VIEWS_WORK)/view_$$name.log; exit 1; }; done
	$(MAKE) --no-print-directory check-views-bad
	$(VIEWS_CHECK) --table $(VIEWS_WORK)/views.tsv \
	  $(foreach run,func_slow func_fast shift_slow shift_fast,--corner $(subst _,-,$(run)):$(VIEWS_WORK)/flat_$(run).tsv:$(VIEWS_WORK)/view_$(run).tsv)

# The bad case writes the slow view with the on-chip variation taken out, so
# that its checks are nominal: the check must find the view optimistic at the
# north inputs. It reuses the flat session of check-views.
VIEWS_BAD = $(VIEWS_WORK)/bad

check-views-bad: $(BUILD_FINAL)/6_final.def
	@test -f $(VIEWS_WORK)/flat_func_slow.tsv || { echo "no flat session in $(VIEWS_WORK): run check-views"; exit 1; }
	@mkdir -p $(VIEWS_BAD)
	@HANDOFF_STEP=slow HANDOFF_SPEF=$(abspath $(PARASITICS))/SS.spef FINAL_DIR=$(abspath $(BUILD_FINAL)) \
	  HANDOFF_DIR=$(abspath $(VIEWS_BAD)) FLOW_HOME=$(FLOW_HOME) HANDOFF_SDC=$(abspath tests/cases/views_bad/handoff.sdc) \
	  $(PNR_RUN) flow/handoff.tcl > $(VIEWS_BAD)/write.log 2>&1 || { tail -5 $(VIEWS_BAD)/write.log; exit 1; }
	@$(VIEWS_TIMING) STEP=view CORNER=slow OUT=$(VIEWS_BAD)/view_slow.tsv VIEW=$(VIEWS_BAD)/dogfish_beq_ss.lib \
	  FLAT=$(VIEWS_WORK)/flat_func_slow.tsv $(VIEWS_VIEW) > $(VIEWS_BAD)/view.log 2>&1 || { tail -5 $(VIEWS_BAD)/view.log; exit 1; }
	@if $(VIEWS_CHECK) --corner func-slow:$(VIEWS_WORK)/flat_func_slow.tsv:$(VIEWS_BAD)/view_slow.tsv \
	  > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "views check passed a view written without on-chip variation"; exit 1; fi
	@grep -q "^FAIL  func-slow mac_data\[0\]: setup slack .* optimistic by" $(VIEWS_BAD)/check.log || \
	  { echo "views check failed on the bad view for another reason"; tail -5 $(VIEWS_BAD)/check.log; exit 1; }
	@echo "views check fails on a view written without on-chip variation, as it must"

# TOP TRIAL
# Eight instances of the abstract in one row, each pin with a top port of its
# own on the die's edge, joined by a global route of the top's wires. The top
# is then timed in both modes at SS and FF, once through the views and once
# flat, with each instance's routed netlist and sign-off parasitics and the
# same top wires, each corner and mode in a session of its own, with the port
# budgets of the block's flat sessions of check-views. A port whose slack
# through the views is more than VIEWS_TOLERANCE ps above its flat slack
# fails. TRIAL_INSTANCES sets the count, for a first measure of memory.
TOP_TRIAL       ?= $(HANDOFF)/top_trial
TRIAL_INSTANCES ?= 8
TRIAL_RUNS       = func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF
TRIAL_TIMING     = FLOW_HOME=$(FLOW_HOME) TOP_TRIAL_DIR=$(TOP_TRIAL) HANDOFF_LEF=$(HANDOFF)/dogfish_beq.lef \
                   PLL_LEF=$(PLL_CASE)/$(PLL_CELL).lef PLL_LIB=$(PLL_CASE)/$(PLL_CELL).lib PLL_PIN=$(PLL_PIN) \
                   $(PNR_RUN) scripts/top_trial_timing.tcl
TRIAL_CHECK      = python3 scripts/top_trial_check.py --tolerance $(VIEWS_TOLERANCE)
# The PLL placeholder: the keep-out's size less PLL_SPACING, and its clock
# output on the edge that faces clk_fast.
PLL_CASE         = tests/cases/pll_placeholder
PLL_CELL         = pll_placeholder
PLL_PIN          = clk_out
PLL_SPACING      = 2.0
TRIAL_PLACE      = FLOW_HOME=$(FLOW_HOME) PLL_LEF=$(abspath $(PLL_CASE))/$(PLL_CELL).lef \
                   PLL_LIB=$(abspath $(PLL_CASE))/$(PLL_CELL).lib PLL_CELL=$(PLL_CELL) PLL_PIN=$(PLL_PIN) \
                   PLL_SPACING=$(PLL_SPACING) HANDOFF_LIBS="$(abspath $(HANDOFF))/dogfish_beq_ss.lib $(abspath $(HANDOFF))/dogfish_beq_ff.lib" \
                   $(PNR_RUN) flow/top_trial_place.tcl

.PHONY: top-trial top-trial-bad top-trial-place-bad
top-trial:
	@for run in func_slow func_fast shift_slow shift_fast; do test -f $(VIEWS_WORK)/flat_$$run.tsv || \
	  { echo "no flat session $$run in $(VIEWS_WORK): run check-views"; exit 1; }; done
	@mkdir -p $(TOP_TRIAL)
	python3 scripts/top_trial_netlist.py --lef $(HANDOFF)/dogfish_beq.lef --instances $(TRIAL_INSTANCES) \
	  --pll $(PLL_CELL):$(PLL_PIN) --out $(TOP_TRIAL)/top_trial.v
	KEEPOUT="$$(python3 scripts/keepout.py $(BUILD_FINAL)/6_final.def)" TOP_TRIAL_DIR=$(abspath $(TOP_TRIAL)) \
	  HANDOFF_LEF=$(abspath $(HANDOFF))/dogfish_beq.lef $(TRIAL_PLACE) > $(TOP_TRIAL)/place.log 2>&1 \
	  || { tail -5 $(TOP_TRIAL)/place.log; exit 1; }
	@cat $(TOP_TRIAL)/placement.txt
	@for tag in ss ff; do \
	  python3 scripts/top_trial_spef.py --top $(TOP_TRIAL)/top_wires.spef --block $(HANDOFF)/dogfish_beq_$$tag.spef \
	    --instances $$(seq -s, -f 'u_port%g' 0 $$(($(TRIAL_INSTANCES) - 1))) \
	    --out $(TOP_TRIAL)/joined_$$tag.spef --inner-out $(TOP_TRIAL)/inner_$$tag.spef || exit 1; done
	@for run in $(TRIAL_RUNS); do \
	  mode=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); tag=$$(echo $${run##*:} | tr A-Z a-z); name=$${mode}_$$corner; \
	  view=$(HANDOFF)/dogfish_beq_$$(test $$mode = shift && echo shift_)$$tag.lib; \
	  STEP=view MODE=$$mode CORNER=$$corner OUT=$(TOP_TRIAL)/view_$$name.tsv FLAT=$(VIEWS_WORK)/flat_$$name.tsv \
	    VIEW=$$view REPORT="$(TRIAL_REPORT)" $(TRIAL_TIMING) > $(TOP_TRIAL)/view_$$name.log 2>&1 \
	    || { tail -5 $(TOP_TRIAL)/view_$$name.log; exit 1; }; \
	  STEP=flat MODE=$$mode CORNER=$$corner OUT=$(TOP_TRIAL)/flat_$$name.tsv FLAT=$(VIEWS_WORK)/flat_$$name.tsv \
	    NETLIST=$(HANDOFF)/dogfish_beq.v BLOCK_SPEF=$(TOP_TRIAL)/inner_$$tag.spef JOINED_SPEF=$(TOP_TRIAL)/joined_$$tag.spef \
	    DERATES=constraints/derates.sdc REPORT="$(TRIAL_REPORT)" $(TRIAL_TIMING) > $(TOP_TRIAL)/flat_$$name.log 2>&1 \
	    || { tail -5 $(TOP_TRIAL)/flat_$$name.log; exit 1; }; \
	  grep -h "^TOP TRIAL:" $(TOP_TRIAL)/view_$$name.log $(TOP_TRIAL)/flat_$$name.log; done
	$(MAKE) --no-print-directory top-trial-bad
	$(TRIAL_CHECK) --table $(TOP_TRIAL)/trial.tsv \
	  $(foreach run,func_slow func_fast shift_slow shift_fast,--run $(subst _,-,$(run)):$(TOP_TRIAL)/flat_$(run).tsv:$(TOP_TRIAL)/view_$(run).tsv)

# Top ports whose worst paths are written out in full in each session.
TRIAL_REPORT ?= cap_data_0[10] scan_in_0[6] tap_data_3[0]

# The bad case times the top at SS through the FF view: the check must find
# the views optimistic against the flat session at SS.
top-trial-bad:
	@test -f $(TOP_TRIAL)/flat_func_slow.tsv || { echo "no flat session in $(TOP_TRIAL): run top-trial"; exit 1; }
	@mkdir -p $(TOP_TRIAL)/bad
	@STEP=view MODE=func CORNER=slow OUT=$(TOP_TRIAL)/bad/view_func_slow.tsv FLAT=$(VIEWS_WORK)/flat_func_slow.tsv \
	  VIEW=$(HANDOFF)/dogfish_beq_ff.lib $(TRIAL_TIMING) > $(TOP_TRIAL)/bad/view.log 2>&1 \
	  || { tail -5 $(TOP_TRIAL)/bad/view.log; exit 1; }
	@if $(TRIAL_CHECK) --run func-slow:$(TOP_TRIAL)/flat_func_slow.tsv:$(TOP_TRIAL)/bad/view_func_slow.tsv \
	  > $(TOP_TRIAL)/bad/check.log 2>&1; then echo "top trial check passed the FF view at SS"; exit 1; fi
	@grep -q "^FAIL  func-slow u_port[0-9] [a-z_]*\(\[[0-9]*\]\)\?: setup slack .* optimistic by" $(TOP_TRIAL)/bad/check.log || \
	  { echo "top trial check failed on the FF view for another reason"; tail -5 $(TOP_TRIAL)/bad/check.log; exit 1; }
	@echo "top trial check fails on the FF view timed at SS, as it must"
	@$(MAKE) --no-print-directory top-trial-place-bad

# The placement must fail on release 1.3's abstract, which obstructs the
# keep-out on every layer, on a netlist that drives each clk_fast from the
# next instance's PLL, and on a global route whose layers keep only a twentieth
# of their tracks.
TRIAL_BAD = $(TOP_TRIAL)/bad

top-trial-place-bad:
	@mkdir -p $(TRIAL_BAD)/abstract $(TRIAL_BAD)/clock $(TRIAL_BAD)/overflow
	@python3 scripts/obstructed_abstract.py $(HANDOFF)/dogfish_beq.lef \
	  "$$(python3 scripts/keepout.py --blockage $(BUILD_FINAL)/6_final.def)" $(TRIAL_BAD)/abstract/dogfish_beq.lef
	@cp $(TOP_TRIAL)/top_trial.v $(TRIAL_BAD)/abstract/
	@cp $(TOP_TRIAL)/top_trial.v $(TRIAL_BAD)/overflow/
	@python3 scripts/top_trial_netlist.py --lef $(HANDOFF)/dogfish_beq.lef --instances $(TRIAL_INSTANCES) \
	  --pll $(PLL_CELL):$(PLL_PIN) --swap-clock --out $(TRIAL_BAD)/clock/top_trial.v > /dev/null
	@set -e; keepout="$$(python3 scripts/keepout.py $(BUILD_FINAL)/6_final.def)"; \
	for case in abstract:FLW-0974:dogfish_beq.lef clock:FLW-0975: overflow:FLW-0976:; do \
	  name=$${case%%:*}; message=$$(echo $$case | cut -d: -f2); lef=$$(echo $$case | cut -d: -f3); \
	  lef=$$(test -n "$$lef" && echo $(abspath $(TRIAL_BAD))/$$name/$$lef || echo $(abspath $(HANDOFF))/dogfish_beq.lef); \
	  adjustment=$$(test $$name = overflow && echo 0.95 || echo ""); \
	  if KEEPOUT="$$keepout" TOP_TRIAL_DIR=$(abspath $(TRIAL_BAD))/$$name HANDOFF_LEF=$$lef \
	    TRIAL_ADJUSTMENT=$$adjustment $(TRIAL_PLACE) > $(TRIAL_BAD)/$$name/place.log 2>&1; then \
	    echo "top trial placement passed the bad case $$name"; exit 1; fi; \
	  grep -q "^\[ERROR $$message\]" $(TRIAL_BAD)/$$name/place.log || \
	    { echo "top trial placement failed the bad case $$name for another reason"; tail -3 $(TRIAL_BAD)/$$name/place.log; exit 1; }; \
	  echo "top trial placement fails on the bad case $$name ($$(grep -h "^\[ERROR $$message\]" $(TRIAL_BAD)/$$name/place.log | sed "s/^.*Top trial: //")), as it must"; \
	done

# LAYOUT CHECKS
# Skew, insertion delay and port registers at SS and FF, clock slew at TT, from
# the final DEF with parasitics extracted afresh; the crossings and their skew
# at both corners; the SLVT share of the final netlist. Each check is also run
# once on an input on which it must fail.
CLOCK_REPORT = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl

.PHONY: layout-checks clock-report clock-report-bad crossing-report slvt-share slvt-share-bad port-cells port-cells-bad \
        gds-keepout gds-keepout-bad
layout-checks: clock-report clock-report-bad clock-report-shift-bad crossing-report crossing-report-bad slvt-share slvt-share-bad \
               port-cells port-cells-bad gds-keepout gds-keepout-bad

# Every cell on a data port's net within PORT_CELL_DISTANCE of its pin, as the
# flow draws them (flow/port_cells.tcl). The bad case is the placement, before
# the tree stage draws them in.
PORT_CELLS = python3 scripts/port_cells.py --limit $$(sed -n 's/^export PORT_CELL_DISTANCE *= *//p' flow/config.mk) \
             --clock clk_fast --clock clk_cap

port-cells: $(BUILD)/6_final.def
	$(PORT_CELLS) $(BUILD)/6_final.def

port-cells-bad: $(BUILD)/place.def
	@if $(PORT_CELLS) $(BUILD)/place.def > $(BUILD)/port_cells_bad.log 2>&1; then \
	  echo "the port cell check passed the placement"; exit 1; fi
	@grep -q "^PORT CELLS FAIL: [0-9]* cells over" $(BUILD)/port_cells_bad.log || \
	  { echo "the port cell check failed on the placement for another reason"; cat $(BUILD)/port_cells_bad.log; exit 1; }
	@echo "the port cell check fails on the placement, as it must"

# No shape of the block on any layer of the GDS inside the PLL keep-out. The
# bad case is a copy with one M5 box put into it.
GDS_KEEPOUT = python3 scripts/check_gds_keepout.py --def $(BUILD)/6_final.def

gds-keepout: $(BUILD)/6_final.def
	$(GDS_KEEPOUT) $(BUILD)/6_final.gds

gds-keepout-bad: $(BUILD)/6_final.def
	@python3 scripts/gds_with_shape.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/keepout_bad.gds
	@if $(GDS_KEEPOUT) $(BUILD)/keepout_bad.gds > $(BUILD)/keepout_bad.log 2>&1; then \
	  echo "the GDS keep-out check passed a shape in the keep-out"; exit 1; fi
	@grep -q "^FAIL  layer 50/0: 1 shapes" $(BUILD)/keepout_bad.log || \
	  { echo "the GDS keep-out check failed on the bad GDS for another reason"; cat $(BUILD)/keepout_bad.log; exit 1; }
	@rm -f $(BUILD)/keepout_bad.gds
	@echo "the GDS keep-out check fails on a GDS with an M5 box in the keep-out, as it must"

clock-report: $(BUILD)/6_final.def
	@status=0; for corner in slow fast typical; do rm -f $(BUILD)/clock_$$corner.sinks; \
	  DESIGN=$(BUILD)/6_final.def CORNER=$$corner SINKS=$(BUILD)/clock_$$corner.sinks $(CLOCK_REPORT) \
	    > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock /,$$p' $(BUILD)/clock_$$corner.log; done; \
	for corner in slow fast; do \
	  DESIGN=$(BUILD)/6_final.def CORNER=$$corner MODE=shift SINKS=$(BUILD)/clock_$$corner.sinks $(CLOCK_REPORT) \
	    > $(BUILD)/clock_shift_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock /,$$p' $(BUILD)/clock_shift_$$corner.log; done; exit $$status

# The placed layout has no tree: the check must fail on it.
clock-report-bad: $(BUILD)/place.def
	@if DESIGN=$(BUILD)/place.def CORNER=slow PARASITICS=placement $(CLOCK_REPORT) > $(BUILD)/clock_bad.log 2>&1; then \
	  echo "clock report passed a layout without a tree"; exit 1; fi
	@grep -q "^CLOCK REPORT FAIL: at slow" $(BUILD)/clock_bad.log || \
	  { echo "clock report failed on the bad input for another reason"; tail -5 $(BUILD)/clock_bad.log; exit 1; }
	@echo "clock report fails on the layout without a tree, as it must"

# With the kit's own clock gate cells the registers behind the gates get no
# edge in shift: the check must fail on the registers timed.
.PHONY: clock-report-shift-bad
clock-report-shift-bad: $(BUILD)/6_final.def
	@rm -f $(BUILD)/clock_shift_bad.sinks
	@DESIGN=$(BUILD)/6_final.def CORNER=slow SINKS=$(BUILD)/clock_shift_bad.sinks $(CLOCK_REPORT) \
	  > $(BUILD)/clock_shift_bad_function.log 2>&1 || \
	  { echo "clock report failed in function ahead of the shift case"; tail -5 $(BUILD)/clock_shift_bad_function.log; exit 1; }
	@if DESIGN=$(BUILD)/6_final.def CORNER=slow MODE=shift KIT_CELLS=1 SINKS=$(BUILD)/clock_shift_bad.sinks \
	  $(CLOCK_REPORT) > $(BUILD)/clock_shift_bad.log 2>&1; then \
	  echo "clock report passed shift with the kit's clock gate cells"; exit 1; fi
	@grep -q "^  registers timed in shift, fewer than in function" $(BUILD)/clock_shift_bad.log || \
	  { echo "clock report failed in shift with the kit's cells for another reason"; tail -5 $(BUILD)/clock_shift_bad.log; exit 1; }
	@grep "^  registers timed in shift" $(BUILD)/clock_shift_bad.log
	@echo "clock report fails in shift with the kit's clock gate cells, as it must"

crossing-report: $(BUILD)/6_final.def
	FLOW_HOME=$(FLOW_HOME) scripts/crossing_reports.sh $(BUILD)/6_final.def $(BUILD)/crossing \
	  $(BUILD)/6_final.spef $(BUILD)/6_final.spef

# One tree sum register gets its clock 100 ps late at SS. No endpoint's worst
# path starts at it, so only the measurement of every pair can fail on it.
.PHONY: crossing-report-bad
crossing-report-bad: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/crossing_bad
	@if DESIGN=$(BUILD)/6_final.def CORNER=slow OUT=$(BUILD)/crossing_bad SPEF=$(BUILD)/6_final.spef \
	  SDC=tests/cases/crossing_bad/skewed.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/crossing_report.tcl > $(BUILD)/crossing_bad/slow.log 2>&1; then \
	  echo "crossing report passed a launch register 100 ps late"; exit 1; fi
	@grep -q "^CROSSING REPORT FAIL: skew over 80.0 ps" $(BUILD)/crossing_bad/slow.log && \
	  grep -q '^  clk_fast to clk_half: 1 of [0-9]* pairs, worst -[0-9.]* ps from u_fir.u_tree_real.sum\[3\]' $(BUILD)/crossing_bad/slow.log || \
	  { echo "crossing report failed on the bad input for another reason"; tail -5 $(BUILD)/crossing_bad/slow.log; exit 1; }
	@grep -A1 "^CROSSING REPORT FAIL" $(BUILD)/crossing_bad/slow.log
	@echo "crossing report fails on a launch register 100 ps late, as it must"

slvt-share: $(BUILD)/6_final.def
	python3 scripts/slvt_share.py $(BUILD)/6_final.v
	python3 scripts/vt_stages.py $(BUILD)

slvt-share-bad:
	@if python3 scripts/slvt_share.py tests/cases/slvt_bad/netlist.v > $(BUILD)/slvt_bad.log 2>&1; then \
	  echo "SLVT share passed a netlist of three quarters SLVT"; exit 1; fi
	@grep -q "^SLVT SHARE FAIL: 75.0%" $(BUILD)/slvt_bad.log || \
	  { echo "SLVT share failed on the bad input for another reason"; cat $(BUILD)/slvt_bad.log; exit 1; }
	@echo "SLVT share fails on the bad input, as it must"

# SIGN-OFF
# The whole flow to GDS, then the sign-off command at four cores, then our own
# checks. SIGNOFF_ARGS takes --record after a change that moves the figures.
SIGNOFF_ARGS ?=
OWN_CHECKS   := layout-checks check-floorplan scan-sim xcheck powerup-check xcheck-netlist gate-enable-check \
                prove-survivors cell-kinds ir-split ir-ss new-cases

.PHONY: signoff
signoff: $(BUILD)/6_final.def
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS); status=$$?; \
	  for check in $(OWN_CHECKS); do echo "own check $$check"; $(MAKE) -k $$check || status=1; done; exit $$status

# DROP BY LAYER
# The static drop of each rail, split by layer group: each run of the solver
# makes one more group ideal, from the mesh down to the rails. It takes the
# instance power of the last sign-off run, and stops unless its own solution
# of the whole grid is sign-off's. It fails above the block's share of the
# drop, 1.0% per rail, which sign-off does not judge. IR_GRID builds the grid
# of other scripts on the layout first, to judge a grid on a placement made
# without it.
IR_SIGNOFF ?= build/signoff/dogfish_beq
IR_GRID    ?=
IR_SPLIT    = FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_split.py --jobs 7 --limit 1.0
IR_BAD     := tests/cases/ir_bad

.PHONY: ir-split ir-split-bad
ir-split: $(BUILD)/6_final.def ir-split-bad
	$(IR_SPLIT) $(BUILD)/ir_split --design $(BUILD)/6_final.def --power $(IR_SIGNOFF)/power/instances.tsv \
	  --probe u_buf1.u_macro --region 40,20,100,60 \
	  $(if $(IR_GRID),--grid $(IR_GRID),--signoff $(IR_SIGNOFF)/ir) > $(BUILD)/ir_split.txt; \
	  status=$$?; cat $(BUILD)/ir_split.txt; exit $$status

# DROP AT SS
# Requirements item 7 reads its targets at SS, where sign-off computes the
# drop at TT. The instance power at SS (0.63 V, 100 C) on the workload's
# activity of the last sign-off run, with its SS parasitics, and then the
# whole grid solved as in the drop split, as a share of 0.63 V, judged at the
# block's 1.0% per rail.
IR_SS = $(BUILD)/ir_ss

.PHONY: ir-ss ir-ss-power ir-ss-bad
ir-ss: $(BUILD)/6_final.def ir-ss-power ir-ss-bad
	$(IR_SPLIT) $(IR_SS) --whole --supply 0.63 --design $(BUILD)/6_final.def --power $(IR_SS)/instances.tsv

ir-ss-power: $(BUILD)/6_final.def
	@mkdir -p $(IR_SS)
	CORNER=SS DESIGN=$(BUILD)/6_final.def SPEF=$(IR_SIGNOFF)/parasitics/SS.spef SDC=constraints/func.sdc \
	  ACTIVITY=$(IR_SIGNOFF)/activity/activity.tcl OUT=$(IR_SS)/instances.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/power_corner.tcl > $(IR_SS)/power.log 2>&1 \
	  || { tail -5 $(IR_SS)/power.log; exit 1; }
	@grep "^POWER CORNER:" $(IR_SS)/power.log

# The bad case builds release 1.1's grid on the layout and solves it with the
# same power at SS. Its M5 straps 10.8 um apart and its buffer macros fed
# through M5 alone drop more than the share, the fault this check must catch.
ir-ss-bad: $(BUILD)/6_final.def ir-ss-power
	@if $(IR_SPLIT) $(IR_SS)/bad --whole --supply 0.63 --design $(BUILD)/6_final.def \
	  --power $(IR_SS)/instances.tsv --grid $(IR_BAD) > $(IR_SS)/bad.txt 2>&1; then \
	  echo "the drop at SS passed release 1.1's grid"; exit 1; fi
	@grep -q "^IR SPLIT FAIL: VDD drops [0-9.]*%, over 1.0%" $(IR_SS)/bad.txt || \
	  { echo "the drop at SS failed on release 1.1's grid for another reason"; tail -5 $(IR_SS)/bad.txt; exit 1; }
	@grep "^VDD: worst\|^VSS: worst\|^IR SPLIT FAIL" $(IR_SS)/bad.txt
	@echo "the drop at SS fails on release 1.1's grid, as it must"

# The worse rail's drop as a picture beside the layout's, from the last
# sign-off run.
.PHONY: ir-map
ir-map: $(BUILD)/6_final.def
	python3 scripts/ir_map.py $(IR_SIGNOFF)/ir $(BUILD)/ir_drop.png --def $(BUILD)/6_final.def
	cp $(BUILD)/ir_drop.png doc/ir_drop.png

# Release 1.1's grid, built on this layout, drops more than the share.
ir-split-bad: $(BUILD)/6_final.def
	@if $(IR_SPLIT) $(BUILD)/ir_split_bad --whole --design $(BUILD)/6_final.def \
	  --power $(IR_SIGNOFF)/power/instances.tsv --grid $(IR_BAD) > $(BUILD)/ir_split_bad.txt 2>&1; then \
	  echo "the drop split passed release 1.1's grid"; exit 1; fi
	@grep -q "^IR SPLIT FAIL: VDD drops" $(BUILD)/ir_split_bad.txt || \
	  { echo "the drop split failed on release 1.1's grid for another reason"; tail -5 $(BUILD)/ir_split_bad.txt; exit 1; }
	@grep "^VDD: worst\|^VSS: worst" $(BUILD)/ir_split_bad.txt
	@echo "the drop split fails on release 1.1's grid, as it must"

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
.PHONY: equivalence
equivalence: $(BUILD)/place.odb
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
SCAN_NETLIST    ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/place.v)
SCAN_CHAIN_LIST ?= $(if $(wildcard $(BUILD)/6_final.v),$(BUILD)/chains_final.txt,$(BUILD)/chains.txt)
SCAN_WORK       := build/verif/scan
SCAN_SETUP       = python3 tb/scan_setup.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
                   --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_BAD_REGISTER := u_capture.port_data[7]$$_DFF_P_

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
	$(SCAN_SETUP) --select-data '$(SCAN_BAD_REGISTER)' --out $(SCAN_WORK)/select
	@if $(NETLIST_SIM_RUN) -f $(SCAN_WORK)/select/files.f --top beq_scan_tb > $(SCAN_WORK)/select/sim.log 2>&1; then \
	  echo "scan simulation passed with a capture port register taking D"; exit 1; fi
	@first=$$(awk -v name='$(SCAN_BAD_REGISTER)' '$$1 == 0 && $$3 == name { print $$2 }' $(SCAN_CHAIN_LIST)); \
	  found=$$(sed -n 's/^chain \([0-9]*\) position \([0-9]*\) .*/\1 \2/p' $(SCAN_WORK)/select/sim.log | sort -n -k2 | head -1); \
	  test -n "$$first" && test "$${found% *}" = 0 && test "$${found#* }" -ge "$$first" || \
	  { echo "scan simulation failed with a register taking D for another reason ($$found, register at $$first)"; \
	    tail -5 $(SCAN_WORK)/select/sim.log; exit 1; }
	@echo "scan simulation fails when a capture port register takes its D input in shift, as it must"

# FOUR-STATE RESET CHECK
# One burst from unknown registers and memories: mac_ready and tap_valid must
# be known in every cycle after reset. The bad case never asserts reset.
XCHECK_FILES = tb/beq_xcheck_tb.sv $(RTL_FILES) sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_WORK := build/verif/xcheck

.PHONY: xcheck xcheck-bad
xcheck: xcheck-bad
	@mkdir -p $(XCHECK_WORK)
	$(RTL_SIM_RUN) --top beq_xcheck_tb $(XCHECK_FILES) > $(XCHECK_WORK)/run.log 2>&1 || { tail -5 $(XCHECK_WORK)/run.log; exit 1; }
	@tail -2 $(XCHECK_WORK)/run.log

xcheck-bad:
	@mkdir -p $(XCHECK_WORK)
	@if $(RTL_SIM_RUN) --top beq_xcheck_tb $(XCHECK_FILES) +skip_reset > $(XCHECK_WORK)/bad.log 2>&1; then \
	  echo "four-state check passed a run without reset"; exit 1; fi
	@grep -q "mac_ready x" $(XCHECK_WORK)/bad.log || \
	  { echo "four-state check failed without reset for another reason"; tail -5 $(XCHECK_WORK)/bad.log; exit 1; }
	@echo "four-state check fails without reset, as it must"

# POWER-UP RESET CHECK
# In four states an unknown clock still has rising edges, so the check above
# cannot see a register that a gate with an unknown enable leaves unclocked
# through the reset. The reset bench also requires mac_ready and tap_valid low
# from the first clk_fast edge of the first reset, and this check runs it in
# two states from POWERUP_STATES random start states of the design. The bad
# input is release 1.5's RTL, whose fast gate is enabled only by its own
# register, so that the first edge does not reach the port registers when the
# register powers up low; from start state POWERUP_BAD_STATE it sends
# tap_valid high at the first edge. The sign-off command's runs start from all
# ones, so they cannot show it.
POWERUP_STATES    ?= 1 2 3 4 5 6 7 8
POWERUP_BAD_STATE ?= 1
POWERUP_WORK      := build/verif/powerup
POWERUP_GATE      := .enable      (fast_gate_enable),
POWERUP_GATE_BAD  := .enable      (fast_enable),

.PHONY: powerup-check powerup-check-bad
powerup-check: powerup-check-bad
	@for state in $(POWERUP_STATES); do \
	  $(call RTL_SIM_FROM_STATE,$$state) --top beq_xcheck_tb $(XCHECK_FILES) > $(POWERUP_WORK)/state$$state.log 2>&1 || \
	    { echo "start state $$state:"; grep -m3 "ERROR" $(POWERUP_WORK)/state$$state.log; tail -3 $(POWERUP_WORK)/state$$state.log; exit 1; }; \
	  echo "start state $$state: $$(grep '^reset check passed' $(POWERUP_WORK)/state$$state.log)"; done

powerup-check-bad:
	@mkdir -p $(POWERUP_WORK)/bad
	@sed 's/$(POWERUP_GATE)/$(POWERUP_GATE_BAD)/' rtl/beq_clocks.sv > $(POWERUP_WORK)/bad/beq_clocks.sv
	@test "$$(diff rtl/beq_clocks.sv $(POWERUP_WORK)/bad/beq_clocks.sv | grep -c '^>')" = 1 || \
	  { echo "the bad RTL is not the RTL with the fast gate enabled by its register alone"; exit 1; }
	@if $(call RTL_SIM_FROM_STATE,$(POWERUP_BAD_STATE)) --top beq_xcheck_tb $(filter-out rtl/beq_clocks.sv,$(XCHECK_FILES)) \
	  $(POWERUP_WORK)/bad/beq_clocks.sv > $(POWERUP_WORK)/bad/run.log 2>&1; then \
	  echo "the power-up reset check passed the RTL whose fast branch misses the first edge of reset"; exit 1; fi
	@grep -q "mac_ready ., tap_valid . in cycle 1 of reset" $(POWERUP_WORK)/bad/run.log || \
	  { echo "the power-up reset check failed the bad RTL for another reason"; tail -5 $(POWERUP_WORK)/bad/run.log; exit 1; }
	@echo "the power-up reset check fails on the RTL whose fast branch misses the first edge of reset, as it must"

# RESET CHECKS ON THE NETLIST
# The reset bench also runs on the final routed netlist, with the kit's cell
# models as the scan simulation sets them up, in function mode: the
# four-state check, its run without reset as the bad case, and the power-up
# runs.
XCHECK_NETLIST_WORK := build/verif/xcheck_netlist

.PHONY: xcheck-netlist
xcheck-netlist:
	@test -f $(BUILD)/6_final.v || { echo "the netlist reset check needs the final netlist"; exit 1; }
	@$(SCAN_SETUP) --out $(XCHECK_NETLIST_WORK) > /dev/null
	@sed 's|/tb/beq_scan_tb.sv$$|/tb/beq_xcheck_tb.sv|' $(XCHECK_NETLIST_WORK)/files.f > $(XCHECK_NETLIST_WORK)/xcheck.f
	@grep -q "/tb/beq_xcheck_tb.sv$$" $(XCHECK_NETLIST_WORK)/xcheck.f || { echo "the file list has no reset bench"; exit 1; }
	@if $(NETLIST_SIM_RUN) -f $(XCHECK_NETLIST_WORK)/xcheck.f --top beq_xcheck_tb +skip_reset > $(XCHECK_NETLIST_WORK)/bad.log 2>&1; then \
	  echo "the netlist reset check passed a run without reset"; exit 1; fi
	@grep -q "mac_ready x" $(XCHECK_NETLIST_WORK)/bad.log || \
	  { echo "the netlist reset check failed without reset for another reason"; tail -5 $(XCHECK_NETLIST_WORK)/bad.log; exit 1; }
	@echo "the netlist reset check fails without reset, as it must"
	$(NETLIST_SIM_RUN) -f $(XCHECK_NETLIST_WORK)/xcheck.f --top beq_xcheck_tb > $(XCHECK_NETLIST_WORK)/run.log 2>&1 || \
	  { tail -5 $(XCHECK_NETLIST_WORK)/run.log; exit 1; }
	@echo "$(BUILD)/6_final.v: $$(tail -1 $(XCHECK_NETLIST_WORK)/run.log)"
	@for state in $(POWERUP_STATES); do \
	  $(call NETLIST_SIM_FROM_STATE,$$state) -f $(XCHECK_NETLIST_WORK)/xcheck.f --top beq_xcheck_tb \
	    > $(XCHECK_NETLIST_WORK)/state$$state.log 2>&1 || \
	    { echo "start state $$state:"; grep -m3 "ERROR" $(XCHECK_NETLIST_WORK)/state$$state.log; exit 1; }; \
	  echo "start state $$state: $$(tail -1 $(XCHECK_NETLIST_WORK)/state$$state.log)"; done

# GATE ENABLE CHECK
# The testbench runs with a checker bound to the FIR array, the error unit and
# the tap update. At every edge of each gate's clock the registered enable term
# must equal the unregistered term that it replaced, and every run must pass
# the bench and print the checker's counts. The twelve runs take about a
# minute, and a run that takes longer than GATE_TIMEOUT seconds fails.
# The bad case inverts the select of the FIR lane register in a copy of the
# RTL, and the checker must stop the run at its first mismatch.
GATE_RUNS  ?= workload reset_fast reset_cap back_to_back pairing first_onu config backpressure \
              polarization phase failure registers
GATE_WORK  ?= build/verif/gate_check
GATE_TIMEOUT ?= 300
GATE_FILES  = tb/beq_tb.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              tb/beq_gate_check.sv
GATE_PASS   = ^GATE ENABLE CHECK PASS: [1-9][0-9]* fir, [1-9][0-9]* error, [1-9][0-9]* update checks$$
GATE_SELECT   = lanes_open <= half_phase ? lanes_next : lanes_now;
GATE_INVERTED = lanes_open <= half_phase ? lanes_now : lanes_next;
GATE_BAD    = $(GATE_WORK)/bad

.PHONY: gate-enable-check gate-enable-check-bad
gate-enable-check: gate-enable-check-bad
	@mkdir -p $(GATE_WORK)
	@status=0; for run in $(GATE_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(GATE_TIMEOUT) $(RTL_SIM_RUN) --top beq_tb $(GATE_FILES) $(RTL_FILES) +test=$$run \
	    > $(GATE_WORK)/$$run.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS$$" $(GATE_WORK)/$$run.log && grep -Eq "$(GATE_PASS)" $(GATE_WORK)/$$run.log; then \
	    echo "$$run: $$(sed -n 's/^GATE ENABLE CHECK PASS: //p' $(GATE_WORK)/$$run.log), $$seconds s"; \
	  else \
	    echo "$$run: FAIL, exit $$code after $$seconds s"; \
	    grep -E "GATE ENABLE|^ERROR|^BENCH" $(GATE_WORK)/$$run.log || tail -5 $(GATE_WORK)/$$run.log; status=1; \
	  fi; done; exit $$status

gate-enable-check-bad:
	@rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)/rtl
	@cp $(RTL_FILES) $(GATE_BAD)/rtl/
	@sed -i 's/$(GATE_SELECT)/$(GATE_INVERTED)/' $(GATE_BAD)/rtl/beq_fir_array.sv
	@grep -qF "$(GATE_INVERTED)" $(GATE_BAD)/rtl/beq_fir_array.sv || \
	  { echo "the FIR lane register has no select to invert"; exit 1; }
	@if timeout $(GATE_TIMEOUT) $(RTL_SIM_RUN) --top beq_tb $(GATE_FILES) \
	  $(addprefix $(GATE_BAD)/rtl/,$(notdir $(RTL_FILES))) +test=workload \
	  > $(GATE_BAD)/sim.log 2>&1; then \
	  echo "gate enable check passed an inverted FIR lane select"; exit 1; fi
	@grep -q "GATE ENABLE MISMATCH fir at .* in run workload: registered ., unregistered ." $(GATE_BAD)/sim.log || \
	  { echo "gate enable check failed on the inverted select for another reason"; tail -5 $(GATE_BAD)/sim.log; exit 1; }
	@echo "gate enable check fails on an inverted FIR lane select, as it must"

# MUTANT SURVIVOR PROOFS
# Each survivor is checked in its own unit, as a miter of the RTL and a mutated
# copy under the stimulus rules of its written argument, and two more proofs
# check rules that other units must keep. The gated clocks of a unit are
# written as enables on its root. A proof passes only on PASS within its
# time-out, and the same proof with its rule dropped must first fail on an
# assertion.
FORMAL_WORK   ?= build/verif/formal
FORMAL_PROOFS  = prove-clocks-hold prove-error-stale prove-replay-framing \
                 prove-update-reset prove-sequencer-load

.PHONY: prove-survivors formal-copies $(FORMAL_PROOFS)
prove-survivors: $(FORMAL_PROOFS)

formal-copies:
	@rm -rf $(FORMAL_WORK)/rtl
	@tb/formal/copies.sh rtl $(FORMAL_WORK)/rtl
	@cp tb/formal/*.sv tb/formal/*.sby $(FORMAL_WORK)/rtl/

$(FORMAL_PROOFS): prove-%: formal-copies
	@cd $(FORMAL_WORK)/rtl && name=$(subst -,_,$*) && \
	  { sby -f $$name.sby bad > $$name.bad.log 2>&1; code=$$?; \
	    if [ $$code -ne 2 ] || ! grep -q "failed assertion" $$name.bad.log; then \
	      echo "$*: the miter without its rule gave exit $$code and no failed assertion"; \
	      tail -5 $$name.bad.log; exit 1; fi; \
	    echo "$*: fails without its rule, as it must ($$(grep -m1 "failed assertion" $$name.bad.log | sed 's/.*failed assertion [^ ]* at //'))"; }
	@cd $(FORMAL_WORK)/rtl && name=$(subst -,_,$*) && \
	  { sby -f $$name.sby prove > $$name.prove.log 2>&1; code=$$?; \
	    grep "summary: engine\|summary: Elapsed clock" $$name.prove.log | sed 's/.*summary: /  /'; \
	    if [ $$code -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $$name.prove.log; then \
	      echo "$*: FAIL, $$(grep -o "DONE ([A-Z]*" $$name.prove.log | tail -1 | cut -c7-)"; exit 1; fi; \
	    echo "$*: proved"; }

# ADDED CASES
# The locked testbench knows only its twelve runs, so the cases added since
# release 1.4 run in a copy of it with their names added to its list. The
# copy is committed (tb/beq_added_tb.sv); added-bench writes it again, and
# added-bench-check fails unless the committed copy is what the locked bench
# gives. The sign-off configuration runs it as its extra bench. new-cases
# runs every added case here too, and each change's case also on the RTL of
# the release before the change, on which it must fail at the result named:
# invalidate_all on release 1.4's RTL, time_base_back and age_after_set on
# release 1.5's. An older release's RTL is the present RTL with
# tests/cases/rtl_1_4.patch or rtl_1_5.patch applied (old-rtl-patches).
ADDED_CASES  := invalidate_all lost_count saturation time_base_back age_after_set
BENCH_LIST   := "failure", "registers": ;
BENCH_ADDED  := "failure", "registers", "invalidate_all", "lost_count", "saturation", "time_base_back", "age_after_set": ;
ADDED_BENCH  := tb/beq_added_tb.sv
ADDED_FILES   = $(ADDED_BENCH) sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ADDED_WORK   := build/verif/added
# case:release:message of its first failure on the older RTL
ADDED_BAD    := invalidate_all:1_4:result_64_differs_from_the_model \
                time_base_back:1_5:0_of_6_results_seen_by_the_end \
                age_after_set:1_5:result_2_differs_from_the_model

.PHONY: added-bench added-bench-check new-cases new-cases-bad old-rtl-patches
added-bench:
	@grep -qF '$(BENCH_LIST)' tb/beq_tb.sv || { echo "the locked bench has no run list to extend"; exit 1; }
	@{ echo "// Written by make added-bench from tb/beq_tb.sv, with the added cases in its run list."; \
	  sed -e 's/^module beq_tb/module beq_added_tb/' -e 's/$(BENCH_LIST)/$(BENCH_ADDED)/' tb/beq_tb.sv; } > $(ADDED_BENCH)
	@echo "$(ADDED_BENCH) written"

added-bench-check:
	@mkdir -p $(ADDED_WORK)
	@{ echo "// Written by make added-bench from tb/beq_tb.sv, with the added cases in its run list."; \
	  sed -e 's/^module beq_tb/module beq_added_tb/' -e 's/$(BENCH_LIST)/$(BENCH_ADDED)/' tb/beq_tb.sv; } > $(ADDED_WORK)/beq_added_tb.sv
	@cmp -s $(ADDED_WORK)/beq_added_tb.sv $(ADDED_BENCH) || \
	  { echo "$(ADDED_BENCH) is not the locked bench with the added cases: run make added-bench"; exit 1; }
	@grep -qF '$(BENCH_ADDED)' $(ADDED_BENCH) || { echo "$(ADDED_BENCH) lacks the added cases"; exit 1; }
	@echo "$(ADDED_BENCH) is the locked bench with the added cases"

new-cases: added-bench-check new-cases-bad
	@for case in $(ADDED_CASES); do \
	  test -d tests/cases/$$case || { echo "the case $$case is missing"; exit 1; }; \
	  start=$$(date +%s); \
	  $(RTL_SIM_RUN) --top beq_added_tb $(ADDED_FILES) $(RTL_FILES) +test=$$case > $(ADDED_WORK)/$$case.log 2>&1; \
	  if [ "$$(tail -1 $(ADDED_WORK)/$$case.log)" != "BENCH PASS" ]; then \
	    echo "case $$case: FAIL"; grep -m3 "^ERROR" $(ADDED_WORK)/$$case.log; tail -3 $(ADDED_WORK)/$$case.log; exit 1; fi; \
	  echo "case $$case: $$(grep -m1 " results checked$$" $(ADDED_WORK)/$$case.log), BENCH PASS, $$(( $$(date +%s) - start )) s"; done

new-cases-bad: added-bench-check
	@for bad in $(ADDED_BAD); do \
	  case=$${bad%%:*}; release=$$(echo $$bad | cut -d: -f2); message=$$(echo $$bad | cut -d: -f3 | tr _ ' '); \
	  old=$(ADDED_WORK)/rtl_$$release; rm -rf $$old && mkdir -p $$old && cp -r rtl $$old/ && \
	  patch -d $$old -p1 --quiet < tests/cases/rtl_$$release.patch || { echo "release $$release's RTL could not be made"; exit 1; }; \
	  $(RTL_SIM_RUN) --top beq_added_tb $(ADDED_FILES) $(addprefix $$old/,$(RTL_FILES)) +test=$$case \
	    > $(ADDED_WORK)/$$case.bad.log 2>&1; \
	  if [ "$$(tail -1 $(ADDED_WORK)/$$case.bad.log)" = "BENCH PASS" ]; then \
	    echo "the case $$case passed release $$(echo $$release | tr _ .)'s RTL"; exit 1; fi; \
	  grep -q "^ERROR at .*: $$message" $(ADDED_WORK)/$$case.bad.log || \
	    { echo "the case $$case failed release $$(echo $$release | tr _ .)'s RTL for another reason"; tail -5 $(ADDED_WORK)/$$case.bad.log; exit 1; }; \
	  echo "the case $$case fails on release $$(echo $$release | tr _ .)'s RTL ($$message), as it must"; done

# The patches are made from the project's history: release 1.4's RTL is that
# of RELEASE_1_4, and release 1.5's is it with the release 1.5 patch applied.
RELEASE_1_4 ?= e019ddf

old-rtl-patches:
	@rm -rf $(ADDED_WORK)/history && mkdir -p $(ADDED_WORK)/history/1_4 $(ADDED_WORK)/history/now
	@git archive $(RELEASE_1_4) rtl model tb tests/cases/README.rst | tar -x -C $(ADDED_WORK)/history/1_4
	@cp -r $(ADDED_WORK)/history/1_4 $(ADDED_WORK)/history/1_5
	@git show $(RELEASE_1_4):eco/invalidate_all.patch | patch -d $(ADDED_WORK)/history/1_5 -p1 --quiet
	@cp -r rtl $(ADDED_WORK)/history/now/
	@for release in 1_4 1_5; do \
	  { echo "Release $$release's RTL as a change to the present RTL, written by make old-rtl-patches"; \
	    (cd $(ADDED_WORK)/history && diff -ru now/rtl $$release/rtl) | \
	    sed -e "s|^--- now/\([^[:space:]]*\).*|--- a/\1|" -e "s|^+++ $$release/\([^[:space:]]*\).*|+++ b/\1|" -e "/^diff -ru/d"; \
	  } | sed "1s/_/./" > tests/cases/rtl_$$release.patch; \
	  echo "tests/cases/rtl_$$release.patch: $$(grep -c '^+++' tests/cases/rtl_$$release.patch) files"; done

# HAND-OFF AND DOCUMENTS
# The hand-off views with the item 9 reports, the views check and the top
# trial, then the crossing table, the layout picture and the drop map of the
# documents, all from the final database and its last sign-off run.
.PHONY: docs
docs: $(BUILD)/6_final.def
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory top-trial
	$(MAKE) --no-print-directory crossings-doc picture ir-map

# EARLY SIGN-OFF
.PHONY: early
early: $(BUILD)/place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# CONTINUOUS INTEGRATION
.PHONY: ci ci-function
ci-function:
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) gate-enable-check
	$(MAKE) prove-survivors
	$(MAKE) powerup-check
	$(MAKE) new-cases
