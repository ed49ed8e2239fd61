# Hjorring-VOX: synthesis and layout through placement, checks and simulation.
# The tools behind each step are named in tools/tools.mk.
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD := build/flow
PYTHON ?= python3
OPENROAD ?= openroad

RTL := rtl/vox_pkg.sv $(filter-out rtl/vox_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The views' constraints are no input of the layout
SDC := $(filter-out constraints/vox_views.sdc,$(sort $(wildcard constraints/*.sdc)))
# A speed grade other than 1.0 GHz builds in its own folder (FLOW_BUILD),
# with its constraints' figures (VOX_GRADE), layout settings over the common
# ones (GRADE_SETTINGS), the pins of a given DEF (PIN_DEF) and its own
# pictures (PICTURES). Both grades take the pins of release 1.4 from
# PIN_DEF, so that their LEFs equal that release's.
export VOX_GRADE ?=
export GRADE_SETTINGS ?=
export PIN_DEF ?= flow/reference/pins-1.4.def
export PICTURES ?= doc/vox
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(SDC) $(GRADE_SETTINGS)

.PHONY: all synth floorplan pdn place picture check-floorplan model sim test ci-model ci-function ci-early FORCE
all: place

# A stage is redone only when the content of its inputs changes. Each stage
# keeps the hashes of its inputs in inputs.sha256, which is rewritten only
# when they differ, so its date moves only with the content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage into its log and shows the log's end on failure
define run_stage
	@echo "$(1): $(2)"
	@start=$$SECONDS; $(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	    echo "$(1): $$((SECONDS - start)) s" | tee -a $(@D)/$(1).log
endef

# Synthesis
SYNTH_DIR := $(FLOW_BUILD)/synth
# The speed grade that a build folder holds, as a stage input
$(FLOW_BUILD)/grade: FORCE
	@mkdir -p $(@D)
	@echo "$(VOX_GRADE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
# A layout of another level's netlist (SYNTH_FROM, a synthesis folder) takes
# a copy of it in place of its own synthesis.
SYNTH_FROM ?=
ifeq ($(SYNTH_FROM),)
$(SYNTH_DIR)/inputs.sha256: $(FLOW_BUILD)/grade $(RTL) constraints/vox_func.sdc constraints/vox_grades.sdc constraints/vox_clocks.sdc constraints/vox_ports.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_DIR)/vox_synth.v: $(SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(SYNTH_RUN) $(SYNTH_DIR) constraints/vox_func.sdc $(RTL))
else
$(SYNTH_DIR)/vox_synth.v: $(SYNTH_FROM)/vox_synth.v FORCE
	@mkdir -p $(@D)
	@for file in vox_synth.v units.rpt; do cmp -s $(SYNTH_FROM)/$$file $(@D)/$$file || cp $(SYNTH_FROM)/$$file $(@D)/$$file; done
endif
synth: $(SYNTH_DIR)/vox_synth.v
	@cat $(SYNTH_DIR)/units.rpt

# Floorplan: outline, macros, pins, taps, scan flops
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/vox_synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl tools/tools.mk $(PIN_DEF) FORCE
	$(stamp)
$(FLOORPLAN_DIR)/vox.def: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan,$(PNR_RUN) flow/floorplan.tcl)
floorplan: $(FLOORPLAN_DIR)/vox.def

# Power grid
PDN_DIR := $(FLOW_BUILD)/pdn
$(PDN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/vox.def $(LAYOUT_COMMON) flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)
$(PDN_DIR)/vox.def: $(PDN_DIR)/inputs.sha256
	$(call run_stage,pdn,$(PNR_RUN) flow/pdn.tcl)
pdn: $(PDN_DIR)/vox.def

# Placement
PLACE_DIR := $(FLOW_BUILD)/place
$(PLACE_DIR)/inputs.sha256: $(PDN_DIR)/vox.def $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl tools/tools.mk FORCE
	$(stamp)
$(PLACE_DIR)/vox.def: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,$(PNR_RUN) flow/place.tcl)
	@cat $(PLACE_DIR)/summary.rpt
place: $(PLACE_DIR)/vox.def $(PICTURES)_placed.png

# Picture of the placed layout
$(PICTURES)_placed.png: $(PLACE_DIR)/vox.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
picture: $(PICTURES)_placed.png

.PHONY: scan cts route hold final gds
# Scan chains stitched by location after the first placement
SCAN_DIR := $(FLOW_BUILD)/scan
$(SCAN_DIR)/inputs.sha256: $(PLACE_DIR)/vox.def $(LAYOUT_COMMON) flow/scan_stitch.tcl tools/tools.mk FORCE
	$(stamp)
$(SCAN_DIR)/vox.def: $(SCAN_DIR)/inputs.sha256
	$(call run_stage,scan,$(PNR_RUN) flow/scan_stitch.tcl)
	@cat $(SCAN_DIR)/chains.rpt
scan: $(SCAN_DIR)/vox.def

# Clock trees and timing repair on them
CTS_DIR := $(FLOW_BUILD)/cts
$(CTS_DIR)/inputs.sha256: $(SCAN_DIR)/vox.def $(LAYOUT_COMMON) flow/cts.tcl tools/tools.mk FORCE
	$(stamp)
$(CTS_DIR)/vox.def: $(CTS_DIR)/inputs.sha256
	$(call run_stage,cts,$(PNR_RUN) flow/cts.tcl)
	@cat $(CTS_DIR)/summary.rpt
cts: $(CTS_DIR)/vox.def

# Global and detailed routing
ROUTE_DIR := $(FLOW_BUILD)/route
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/vox.def $(LAYOUT_COMMON) flow/route.tcl tools/tools.mk FORCE
	$(stamp)
$(ROUTE_DIR)/vox.def: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,route,$(PNR_RUN) flow/route.tcl)
	@cat $(ROUTE_DIR)/summary.rpt
route: $(ROUTE_DIR)/vox.def $(PICTURES)_congestion.png

# Hold repair on the extracted routed wires, routed as an ECO
HOLD_DIR := $(FLOW_BUILD)/hold
$(HOLD_DIR)/inputs.sha256: $(ROUTE_DIR)/vox.def $(LAYOUT_COMMON) flow/hold.tcl tools/tools.mk FORCE
	$(stamp)
$(HOLD_DIR)/vox.def: $(HOLD_DIR)/inputs.sha256
	$(call run_stage,hold,$(PNR_RUN) flow/hold.tcl)
hold: $(HOLD_DIR)/vox.def

# Antennas, fill, the final DEF and netlist
FINAL_DIR := $(FLOW_BUILD)/final
$(FINAL_DIR)/inputs.sha256: $(HOLD_DIR)/vox.def $(LAYOUT_COMMON) flow/finish.tcl flow/hold_classes.tcl tools/tools.mk FORCE
	$(stamp)
$(FINAL_DIR)/vox.def: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,finish,$(PNR_RUN) flow/finish.tcl)
	@cat $(FINAL_DIR)/summary.rpt
final: $(FINAL_DIR)/vox.def $(PICTURES)_routed.png

# GDS: the final DEF with the kit's cell layouts, merged by a Python with
# the klayout module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
$(FINAL_DIR)/vox.gds: $(FINAL_DIR)/vox.def flow/gds_merge.py flow/settings.tcl
	$(call run_stage,gds,$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(FINAL_DIR)/vox.def --settings flow/settings.tcl --out $@)
gds: $(FINAL_DIR)/vox.gds

# Pictures of the routed layout and of global routing's congestion
$(PICTURES)_routed.png: $(FINAL_DIR)/vox.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=routed $(OPENROAD) -exit flow/picture_routed.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
$(PICTURES)_congestion.png: $(ROUTE_DIR)/vox.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=congestion $(OPENROAD) -gui -exit flow/picture_routed.tcl > $(ROUTE_DIR)/picture.log 2>&1 || { tail -20 $(ROUTE_DIR)/picture.log; exit 1; }

# The placed design and the flow's settings against the floorplan targets,
# each level's outline, utilization and pin bands from its own settings
CHECK_SETTINGS ?= flow/settings.tcl $(GRADE_SETTINGS)
check-floorplan: $(PLACE_DIR)/vox.def
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/vox.def --settings $(CHECK_SETTINGS)

# Equivalence of the placed netlist with the RTL, with scan_en held low and
# the scan outputs left out. Anything short of a proof fails.
include tools/lec.mk
.PHONY: lec
LEC_DIR ?= build/lec
LEC_NETLIST ?= $(PLACE_DIR)/vox.v
$(PLACE_DIR)/vox.v: $(PLACE_DIR)/vox.def
	@test -f $@ || { echo "lec: placement wrote no netlist $@"; exit 1; }
$(LEC_DIR)/lec.rpt: $(LEC_NETLIST) $(RTL) constraints/vox_func.sdc $(LEC_FILES)
	@mkdir -p $(@D)
	$(call run_stage,lec,$(LEC_RUN) $(LEC_DIR) $(LEC_NETLIST) constraints/vox_func.sdc $(RTL))
lec: $(LEC_DIR)/lec.rpt
	@cat $<

# Reference model cases
model:
	$(PYTHON) model/gen_cases.py

# Testbench runs, one per entry of the bench's plusargs in design.json
DESIGN_JSON ?= design.json
# packages first
SIM_MODELS ?= $(shell grep -l '^package' tb/models/*.sv) $(shell grep -L '^package' tb/models/*.sv)
design_field = $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'
sim:
	@test -f $(DESIGN_JSON) || { echo "sim: $(DESIGN_JSON) is missing"; exit 1; }
	@files=$$($(call design_field," ".join(d["files"] + d["bench"]["files"]))); \
	top=$$($(call design_field,d["bench"]["top"])); \
	period=$$($(call design_field,d["clocks"][0]["period_ns"])); \
	$(call design_field,"\n".join(d["bench"]["plusargs"])) | \
	while read -r plusargs; do \
	    echo "sim: $$plusargs"; \
	    $(SIM_RUN) $$top $(SIM_MODELS) $$files $$plusargs +period_ns=$$period || exit 1; \
	done

# Continuous integration: the function checks of sign-off for both grades,
# the model's own tests, the four-state check, the BIST start bench and the
# BIST grouping's mutants, the ECO stage with an empty eco/, the flow through
# placement for both grades with equivalence of the placed netlist and early
# sign-off, the floorplan, utilization, pin and SLVT checks, the scan chains
# stitched on the placed design, and the gate check on the RTL with its bad
# inputs. Every step runs, and the last line counts them.
SIGNOFF ?= signoff
CI_DIR := build/ci
CI_STEPS := ci-model ci-function xcheck bist-start bist-mutants eco place lec ci-early check-floorplan check-utilization check-pins check-slvt \
    scan check-scan ci-1100-function ci-1100-early ci-1100-lec gate-check gate-check-bad gate-check-bad-test \
    compact-place compact-check-floorplan compact-check-utilization compact-check-pins check-floorplan-wrong-level \
    lef-compare-variant lef-compare-bad-west lef-compare-bad-grid
ci-model:
	$(PYTHON) -m unittest discover -s model
ci-function:
	$(SIGNOFF) run signoff/vox.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function
ci-early: $(PLACE_DIR)/vox.def
	$(SIGNOFF) run signoff/vox.toml --early $(PLACE_DIR)/vox.def --out $(CI_DIR)/early
test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own checks of the specification's targets that sign-off
# does not measure. Each takes its input as a variable.
.PHONY: check-slvt check-utilization check-pins check-scan
SLVT_NETLIST ?= $(PLACE_DIR)/vox.def
UTILIZATION_DEF ?= $(PLACE_DIR)/vox.def
PINS_DEF ?= $(PLACE_DIR)/vox.def
SCAN_DEF ?= $(FLOW_BUILD)/scan/vox.def
check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SLVT_NETLIST)
UTILIZATION_FLAGS ?=
check-utilization:
	$(PYTHON) scripts/check_floorplan_part.py utilization --def $(UTILIZATION_DEF) --settings $(CHECK_SETTINGS) $(UTILIZATION_FLAGS)
check-pins:
	$(PYTHON) scripts/check_floorplan_part.py pins --def $(PINS_DEF) --settings $(CHECK_SETTINGS)
check-scan:
	$(PYTHON) scripts/check_scan.py $(SCAN_DEF)

# Each level's floorplan check fails on the other's placed layout: the
# derivative's outline and utilization against the 1.0 GHz block's figures,
# and the reverse
.PHONY: check-floorplan-wrong-level
check-floorplan-wrong-level: $(PLACE_DIR)/vox.def
	@mkdir -p $(CI_DIR)
	@test -f $(COMPACT_FLOW)/place/vox.def || { echo "check-floorplan-wrong-level: no placed derivative $(COMPACT_FLOW)/place/vox.def"; exit 1; }
	@for case in "$(COMPACT_FLOW)/place/vox.def:flow/settings.tcl:core aspect 1.595, not 2:1" \
	    "$(PLACE_DIR)/vox.def:flow/settings.tcl $(COMPACT_SETTINGS):core 379.08 um wide, not the level's 302.28 um"; do \
	    def=$${case%%:*}; rest=$${case#*:}; settings=$${rest%%:*}; expected=$${rest#*:}; \
	    $(PYTHON) scripts/check_floorplan.py --def $$def --settings $$settings > $(CI_DIR)/wrong_level.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -qF "$$expected" $(CI_DIR)/wrong_level.log; then \
	        cat $(CI_DIR)/wrong_level.log; echo "check-floorplan-wrong-level: $$def with $$settings did not fail on '$$expected'"; exit 1; fi; \
	    echo "$$def with $$settings fails as it must:"; grep '^FAIL.*\(core\|utilization\)' $(CI_DIR)/wrong_level.log | head -4; \
	done

# Four-state reset check of the RTL: from an all-X start, no control output
# is unknown once both resets have been held for their minimum length
.PHONY: xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_TB ?= tb/vox_xcheck_tb.sv
XCHECK_DIR ?= build/xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@timeout 300 $(SIM_RUN) vox_xcheck_tb $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	    status=$$?; tail -4 $(XCHECK_DIR)/xcheck.log; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Scan shift through every chain of a stitched netlist, with the kit's cell
# models and the SRAM models. The chains' lengths and inversions come from
# their trace in the netlist.
.PHONY: scan-sim
SCAN_NETLIST ?= $(FLOW_BUILD)/final/vox.v
SCAN_SIM_DIR ?= build/scan_sim
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MODELS := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODEL_DIR)/empty.v
scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	@rm -f $(SCAN_SIM_DIR)/chains.args $(SCAN_SIM_DIR)/kit_vt.v
	$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --plusargs $(SCAN_SIM_DIR)/chains.args
	$(PYTHON) scripts/kit_vt_models.py $(SCAN_NETLIST) $(SCAN_SIM_DIR)/kit_vt.v $(filter-out %/empty.v,$(KIT_MODELS))
	@timeout 900 $(SIM_GATE_RUN) vox_scan_tb $(KIT_MODELS) $(SCAN_SIM_DIR)/kit_vt.v $(filter-out tb/models/kit_cells.sv,$(SIM_MODELS)) \
	    $(SCAN_NETLIST) tb/vox_scan_tb.sv $$(cat $(SCAN_SIM_DIR)/chains.args) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; \
	    status=$$?; grep -v '^ *Time:' $(SCAN_SIM_DIR)/scan_sim.log | tail -20; \
	    test $$status -eq 0 && grep -q '^SCAN SIM PASS' $(SCAN_SIM_DIR)/scan_sim.log

# BIST acceptance: clean March C- runs and one stuck bit in each of the 20
# macros, in one simulation. On the RTL by default, or with BIST_NETLIST on a
# netlist with the kit's cell models and the SRAM models. The hand-off needs
# both to pass: make bist-accept and make bist-accept BIST_NETLIST=$(FINAL_DIR)/vox.v
.PHONY: bist-accept
BIST_NETLIST ?=
BIST_TB ?= tb/vox_bist_tb.sv
BIST_SEED ?= 1
# clk period in ns; axi_clk runs at half the rate
BIST_PERIOD ?= 1.0
BIST_DIR ?= build/bist_accept/$(if $(BIST_NETLIST),netlist,rtl)
BIST_NETLIST_MODELS := $(KIT_MODELS) $(BIST_DIR)/kit_vt.v $(filter-out tb/models/kit_cells.sv,$(SIM_MODELS))
bist-accept:
	@mkdir -p $(BIST_DIR)
	@rm -f $(BIST_DIR)/bist.log $(BIST_DIR)/kit_vt.v
ifeq ($(BIST_NETLIST),)
	@files=$$($(call design_field," ".join(d["files"]))) || exit 1; \
	start=$$SECONDS; \
	timeout 900 $(SIM_RUN) vox_bist_tb $(SIM_MODELS) $$files $(BIST_TB) +seed=$(BIST_SEED) +period_ns=$(BIST_PERIOD) \
	    > $(BIST_DIR)/bist.log 2>&1; \
	status=$$?; grep -v '^ *Time:' $(BIST_DIR)/bist.log | tail -30; \
	echo "bist-accept: RTL, $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -q '^BIST ACCEPT PASS$$' $(BIST_DIR)/bist.log
else
	@test -f $(BIST_NETLIST) || { echo "bist-accept: no netlist $(BIST_NETLIST)"; exit 1; }
	$(PYTHON) scripts/kit_vt_models.py $(BIST_NETLIST) $(BIST_DIR)/kit_vt.v $(filter-out %/empty.v,$(KIT_MODELS))
	@start=$$SECONDS; \
	timeout 900 $(SIM_GATE_RUN) vox_bist_tb $(BIST_NETLIST_MODELS) $(BIST_NETLIST) $(BIST_TB) \
	    +seed=$(BIST_SEED) +period_ns=$(BIST_PERIOD) > $(BIST_DIR)/bist.log 2>&1; \
	status=$$?; grep -v '^ *Time:' $(BIST_DIR)/bist.log | tail -30; \
	echo "bist-accept: $(BIST_NETLIST), $$((SECONDS - start)) s"; \
	test $$status -eq 0 && grep -q '^BIST ACCEPT PASS$$' $(BIST_DIR)/bist.log
endif

# Hand-off views of the final layout (GDS, LEF, Liberty, netlist, SPEF,
# SDC) in VIEWS_DIR, each read back once by OpenSTA or a script of ours.
# The Liberty and SPEF are written one corner a session, the SDC one mode a
# session. They come from the 1.0 GHz layout by default; VIEWS_BUILD takes
# another's flow folder.
.PHONY: views views-check
VIEWS_DIR ?= build/views
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS_FINAL = $(VIEWS_BUILD)/final
VIEWS_THREADS ?= 4
STA ?= sta
VIEWS_ENV := FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_TIMER=$(VIEWS_TIMER)
VIEWS_WRITER := $(VIEWS_FINAL)/vox.def flow/settings.tcl flow/load.tcl flow/views.tcl flow/views_libs.tcl tools/tools.mk
VIEWS_READER := flow/settings.tcl flow/views_libs.tcl flow/views_sta.tcl
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,vox.gds vox.lef vox.v vox_SS.lib vox_FF.lib vox_SS.spef vox_FF.spef vox_func.sdc vox_shift.sdc vox_bist.sdc)
VIEWS_CHECKS := $(addprefix $(VIEWS_DIR)/check/,lef_pins.rpt flat_SS.tsv flat_FF.tsv model_SS.rpt model_FF.rpt)
views_corner = $(if $(filter SS,$(1)),slow,fast)

views: $(VIEWS_FILES) $(VIEWS_CHECKS)
views-check: $(VIEWS_CHECKS)

# GDS and netlist as the flow wrote them
$(VIEWS_DIR)/vox.gds: $(VIEWS_FINAL)/vox.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/vox.v: $(VIEWS_FINAL)/vox.def
	@mkdir -p $(@D)
	cp $(VIEWS_FINAL)/vox.v $@

# Liberty model and SPEF of each corner, and the LEF abstract
$(VIEWS_DIR)/vox_SS.lib $(VIEWS_DIR)/vox_SS.spef $(VIEWS_DIR)/vox.lef &: $(VIEWS_WRITER) $(VIEWS_TIMER) constraints/vox_views.sdc constraints/vox_func.sdc constraints/vox_grades.sdc constraints/vox_clocks.sdc constraints/vox_ports.sdc
	@mkdir -p $(@D)
	$(call run_stage,views_SS,env $(VIEWS_ENV) VIEWS_CORNER=slow $(PNR_RUN) flow/views.tcl)
$(VIEWS_DIR)/vox_FF.lib $(VIEWS_DIR)/vox_FF.spef &: $(VIEWS_WRITER) $(VIEWS_TIMER) constraints/vox_views.sdc constraints/vox_func.sdc constraints/vox_grades.sdc constraints/vox_clocks.sdc constraints/vox_ports.sdc
	@mkdir -p $(@D)
	$(call run_stage,views_FF,env $(VIEWS_ENV) VIEWS_CORNER=fast $(PNR_RUN) flow/views.tcl)

# SDC of each mode, timed on the slow corner's SPEF
$(VIEWS_DIR)/vox_%.sdc: $(VIEWS_DIR)/vox_SS.spef $(VIEWS_WRITER) constraints/vox_%.sdc constraints/vox_grades.sdc constraints/vox_clocks.sdc constraints/vox_ports.sdc
	@mkdir -p $(@D)
	$(call run_stage,views_$*,env $(VIEWS_ENV) VIEWS_MODE=$* $(PNR_RUN) flow/views.tcl)

# Read-back: the LEF's pins against the final DEF
$(VIEWS_DIR)/check/lef_pins.rpt: $(VIEWS_DIR)/vox.lef $(VIEWS_FINAL)/vox.def scripts/check_lef_pins.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_lef_pins.py --lef $< --def $(VIEWS_FINAL)/vox.def --obstructed M1,M2,M3,M4,M5,M6,M7 > $@.new; \
	    status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Read-back: netlist, SPEF and SDC flat in OpenSTA, then the Liberty model
# in a wrapper under the same port budgets, at each corner
$(VIEWS_DIR)/check/flat_%.tsv: $(VIEWS_DIR)/vox.v $(VIEWS_DIR)/vox_%.spef $(addprefix $(VIEWS_DIR)/,vox_func.sdc vox_shift.sdc vox_bist.sdc) flow/views_flat.tcl $(VIEWS_READER)
	@mkdir -p $(@D)
	$(call run_stage,flat_$*,env $(VIEWS_ENV) VIEWS_CORNER=$(call views_corner,$*) $(STA) -no_init -threads $(VIEWS_THREADS) -exit flow/views_flat.tcl)
$(VIEWS_DIR)/check/model_%.rpt: $(VIEWS_DIR)/check/flat_%.tsv $(VIEWS_DIR)/vox_%.lib $(VIEWS_DIR)/vox.v $(VIEWS_DIR)/vox_func.sdc flow/views_model.tcl $(VIEWS_READER)
	$(call run_stage,model_$*,env $(VIEWS_ENV) VIEWS_CORNER=$(call views_corner,$*) $(STA) -no_init -exit flow/views_model.tcl)
	@cat $@

# Speed grade 1.1 GHz (vox-1100): rtl/ synthesized and laid out afresh at
# 0.909 ns in its own build folder, with the common flow, its own settings
# over the common ones, and the pins of release 1.4. 'make grade-STAGE' runs
# a stage of the flow (grade-place, grade-gds, ...) for the grade.
.PHONY: grade signoff-1100 signoff-1100-run ci-1100-function ci-1100-early grade-lec ci-1100-lec
GRADE := 1100
GRADE_DIR := build/vox-$(GRADE)
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_FINAL := $(GRADE_FLOW)/final
GRADE_CLOCKS := clk=0.909 axi_clk=1.818
GRADE_PERIOD := 0.909
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SETTINGS_FILE ?= flow/grade_$(GRADE).tcl
GRADE_PICTURES ?= doc/vox_$(GRADE)
GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) VOX_GRADE=$(GRADE) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) PICTURES=$(GRADE_PICTURES)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)
$(GRADE_DESIGN): design.json scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py design.json $(addprefix --clock ,$(GRADE_CLOCKS)) > $@.new
	@mv $@.new $@
grade-%: $(GRADE_DESIGN) FORCE
	$(GRADE_MAKE) $*
grade: grade-gds

signoff-1100: grade-gds
	$(MAKE) --no-print-directory signoff-1100-run
signoff-1100-run: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/vox_1100.toml $(SIGNOFF_FLAGS) --out build/signoff/vox-1100
ci-1100-function: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/vox_1100.toml --only lock,design,bench -j 8 --out $(CI_DIR)/function-1100
ci-1100-early: grade-place
	$(SIGNOFF) run signoff/vox_1100.toml --early $(GRADE_FLOW)/place/vox.def --out $(CI_DIR)/early-1100
grade-lec: $(GRADE_DESIGN)
	$(GRADE_MAKE) lec LEC_DIR=$(GRADE_DIR)/lec
ci-1100-lec: grade-lec

# Compact derivative (vox-compact): the 1.0 GHz block's synthesized scan
# netlist laid out in its own outline, with its settings over the common ones
# and the pins of release 1.4 moved with the centre gap. 'make compact-STAGE'
# runs a stage of the flow (compact-place, compact-gds, ...) for it.
.PHONY: compact signoff-compact signoff-compact-run ci-compact-early
COMPACT_DIR := build/vox-compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_FINAL := $(COMPACT_FLOW)/final
COMPACT_SETTINGS ?= flow/compact.tcl
COMPACT_PICTURES ?= doc/vox_compact
COMPACT_VARS = FLOW_BUILD=$(COMPACT_FLOW) VOX_GRADE= GRADE_SETTINGS=$(COMPACT_SETTINGS) PICTURES=$(COMPACT_PICTURES) SYNTH_FROM=$(SYNTH_DIR)
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)
compact-%: $(SYNTH_DIR)/vox_synth.v FORCE
	$(COMPACT_MAKE) $*
compact: compact-gds

signoff-compact: compact-gds
	$(MAKE) --no-print-directory signoff-compact-run
signoff-compact-run:
	$(SIGNOFF) run signoff/vox_compact.toml $(SIGNOFF_FLAGS) --out build/signoff/vox-compact
ci-compact-early: compact-place
	$(SIGNOFF) run signoff/vox_compact.toml --early $(COMPACT_FLOW)/place/vox.def --out $(CI_DIR)/early-compact

# Release 2.0's final DEFs, which the 1.0 GHz block and the grade must
# rebuild to exactly (SHA-256 of the release run signoff-9, in
# flow/reference/release-2.0.sha256). release-2.0-defs-bad checks a copy of
# the list with one digit changed, which must fail.
.PHONY: release-2.0-defs release-2.0-defs-bad
RELEASE_20_DIGESTS := flow/reference/release-2.0.sha256
release-2.0-defs:
	sha256sum --check --strict $(RELEASE_20_DIGESTS)
release-2.0-defs-bad:
	@mkdir -p $(CI_DIR)
	@sed '1s/^0/1/' $(RELEASE_20_DIGESTS) > $(CI_DIR)/release-2.0-bad.sha256
	@if sha256sum --check --strict $(CI_DIR)/release-2.0-bad.sha256; then \
	    echo "release-2.0-defs-bad: a changed digest passed"; exit 1; fi
	@echo "release-2.0-defs-bad: the check fails on a changed digest, as it must"

# Whole sign-off of release 2.1: the three levels to GDS, one after the
# other at the flow's thread count, then their sign-offs one at a time, since
# two together took 42 GB of the machine's 47. Beside the 1.0 GHz sign-off
# run the project's own checks of the 1.0 GHz and grade layouts; beside the
# grade's, the 1.0 GHz block's power tables, BIST power and BIST-activity IR,
# gate table and views, and the derivative's own checks; beside the
# derivative's, the grade's. The derivative's follow, then the tables by
# class of the three routed layouts, their paths between the clock domains
# with the report's failing case, and their hold buffers by cause. Each sign-off records its main figures
# in runs/signoff.csv, to be committed with it. The runs have no
# prerequisites of their own, so that only one make at a time looks at the
# stages' input hashes.
.PHONY: signoff signoff-base signoff-base-run own-checks own-checks-base own-checks-grade own-checks-compact after-base after-grade after-compact tables
SIGNOFF_FLAGS ?= -j 6 --record
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory grade-gds
	$(MAKE) --no-print-directory compact-gds
	@failed=0; \
	$(MAKE) --no-print-directory release-2.0-defs release-2.0-defs-bad || failed=1; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-base-run own-checks-base own-checks-grade || failed=1; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-1100-run after-base own-checks-compact || failed=1; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-compact-run after-grade || failed=1; \
	$(MAKE) --no-print-directory after-compact || failed=1; \
	$(MAKE) --no-print-directory tables || failed=1; \
	test $$failed -eq 0
signoff-base: gds
	$(MAKE) --no-print-directory signoff-base-run
signoff-base-run:
	$(SIGNOFF) run signoff/vox.toml $(SIGNOFF_FLAGS) --out build/signoff/vox

# The project's own checks of the targets that sign-off does not measure,
# on the RTL at a grade's period and on its routed layout
OWN_FLOW ?= $(FLOW_BUILD)
OWN_DIR ?= build/checks/vox
OWN_PERIOD ?= 1.0
own-checks:
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(OWN_DIR)/xcheck
	$(MAKE) --no-print-directory bist-start BIST_START_DIR=$(OWN_DIR)/bist_start
	$(MAKE) --no-print-directory bist-group BIST_GROUP_DIR=$(OWN_DIR)/bist_group
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(OWN_FLOW)/final/vox.v SCAN_SIM_DIR=$(OWN_DIR)/scan_sim
	$(MAKE) --no-print-directory bist-accept BIST_DIR=$(OWN_DIR)/bist_accept_rtl BIST_PERIOD=$(OWN_PERIOD)
	$(MAKE) --no-print-directory bist-accept BIST_NETLIST=$(OWN_FLOW)/final/vox.v BIST_DIR=$(OWN_DIR)/bist_accept BIST_PERIOD=$(OWN_PERIOD)
	$(MAKE) --no-print-directory gate-check GATE_PERIOD=$(OWN_PERIOD) GATE_DIR=$(OWN_DIR)/gate_check/rtl
	$(MAKE) --no-print-directory gate-check GATE_PERIOD=$(OWN_PERIOD) GATE_NETLIST=$(OWN_FLOW)/final/vox.v GATE_DIR=$(OWN_DIR)/gate_check/netlist
	$(MAKE) --no-print-directory gate-check-bad GATE_PERIOD=$(OWN_PERIOD) GATE_NETLIST=$(OWN_FLOW)/final/vox.v GATE_BAD_DIR=$(OWN_DIR)/gate_check/bad
	$(MAKE) --no-print-directory gate-check-bad-test GATE_PERIOD=$(OWN_PERIOD) GATE_NETLIST=$(OWN_FLOW)/final/vox.v GATE_BAD_DIR=$(OWN_DIR)/gate_check/bad_test
	$(MAKE) --no-print-directory check-scan SCAN_DEF=$(OWN_FLOW)/final/vox.def
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(OWN_FLOW)/final/vox.def
	$(MAKE) --no-print-directory check-utilization UTILIZATION_DEF=$(OWN_FLOW)/final/vox.def UTILIZATION_FLAGS=--without-fill
	$(MAKE) --no-print-directory check-pins PINS_DEF=$(OWN_FLOW)/final/vox.def
	$(PYTHON) scripts/check_floorplan.py --def $(OWN_FLOW)/place/vox.def --settings $(CHECK_SETTINGS)
own-checks-base:
	$(MAKE) --no-print-directory own-checks
own-checks-grade:
	$(MAKE) --no-print-directory own-checks OWN_FLOW=$(GRADE_FLOW) OWN_DIR=$(GRADE_DIR)/checks OWN_PERIOD=$(GRADE_PERIOD)
own-checks-compact:
	$(MAKE) --no-print-directory own-checks OWN_FLOW=$(COMPACT_FLOW) OWN_DIR=$(COMPACT_DIR)/checks OWN_PERIOD=1.0 \
	    CHECK_SETTINGS="flow/settings.tcl $(COMPACT_SETTINGS)"

# What follows each sign-off: power by group, the BIST run's power and its
# static drop, the macro gate table, the views with their read-back, and the
# LEF against release 1.4's
REFERENCE_LEF := flow/reference/vox-1.4.lef
.PHONY: lef-compare
LEF_COMPARE ?= $(VIEWS_DIR)/vox.lef
lef-compare: $(LEF_COMPARE)
	$(PYTHON) scripts/compare_lef.py $(REFERENCE_LEF) $(LEF_COMPARE)
after-base:
	@failed=0; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF_DIR=build/signoff/vox POWER_LIMITS=signoff/vox.limits.toml || failed=1; \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_SIGNOFF_DIR=build/signoff/vox CLOCK_POWER_DEF=$(FINAL_DIR)/vox.def || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-power BIST_POWER_NETLIST=$(FINAL_DIR)/vox.v BIST_POWER_SIGNOFF_DIR=build/signoff/vox \
	    BIST_POWER_LIMITS=signoff/vox.limits.toml BIST_POWER_PERIOD=1.0 || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-ir BIST_IR_DEF=$(FINAL_DIR)/vox.def BIST_IR_SIGNOFF_DIR=build/signoff/vox BIST_IR_LIMITS=signoff/vox.limits.toml \
	    BIST_IR_POWER_DIR=build/power/bist/vox BIST_IR_DIR=build/power/ir/vox || failed=1; \
	$(MAKE) --no-print-directory macro-gates GATES_DIR=build/checks/vox/gates GATES_DEF=$(FINAL_DIR)/vox.def GATES_GRADE= \
	    GATES_SPEF=build/signoff/vox/parasitics/SS.spef || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	$(MAKE) --no-print-directory lef-compare || failed=1; \
	test $$failed -eq 0
after-grade:
	@failed=0; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF_DIR=build/signoff/vox-1100 POWER_LIMITS=signoff/vox-1100.limits.toml || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-power BIST_POWER_NETLIST=$(GRADE_FINAL)/vox.v BIST_POWER_SIGNOFF_DIR=build/signoff/vox-1100 \
	    BIST_POWER_LIMITS=signoff/vox-1100.limits.toml BIST_POWER_PERIOD=$(GRADE_PERIOD) || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-ir BIST_IR_DEF=$(GRADE_FINAL)/vox.def BIST_IR_SIGNOFF_DIR=build/signoff/vox-1100 BIST_IR_LIMITS=signoff/vox-1100.limits.toml \
	    BIST_IR_POWER_DIR=build/power/bist/vox-1100 BIST_IR_DIR=build/power/ir/vox-1100 || failed=1; \
	$(MAKE) --no-print-directory macro-gates GATES_DIR=$(GRADE_DIR)/gates GATES_DEF=$(GRADE_FINAL)/vox.def GATES_GRADE=$(GRADE) \
	    GATES_SPEF=build/signoff/vox-1100/parasitics/SS.spef || failed=1; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(GRADE_DIR)/views VIEWS_BUILD=$(GRADE_FLOW) VOX_GRADE=$(GRADE) || failed=1; \
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE=$(GRADE_DIR)/views/vox.lef || failed=1; \
	test $$failed -eq 0
after-compact:
	@failed=0; \
	$(MAKE) --no-print-directory power-groups POWER_SIGNOFF_DIR=build/signoff/vox-compact POWER_LIMITS=signoff/vox-compact.limits.toml || failed=1; \
	$(MAKE) --no-print-directory clock-power CLOCK_POWER_SIGNOFF_DIR=build/signoff/vox-compact CLOCK_POWER_DEF=$(COMPACT_FINAL)/vox.def || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-power BIST_POWER_NETLIST=$(COMPACT_FINAL)/vox.v BIST_POWER_SIGNOFF_DIR=build/signoff/vox-compact \
	    BIST_POWER_LIMITS=signoff/vox-compact.limits.toml BIST_POWER_PERIOD=1.0 || failed=1; \
	$(MAKE) --no-print-directory -j 2 bist-ir BIST_IR_DEF=$(COMPACT_FINAL)/vox.def BIST_IR_SIGNOFF_DIR=build/signoff/vox-compact BIST_IR_LIMITS=signoff/vox-compact.limits.toml \
	    BIST_IR_POWER_DIR=build/power/bist/vox-compact BIST_IR_DIR=build/power/ir/vox-compact || failed=1; \
	$(MAKE) --no-print-directory macro-gates GATES_DIR=$(COMPACT_DIR)/gates GATES_DEF=$(COMPACT_FINAL)/vox.def GATES_GRADE= \
	    GATES_SPEF=build/signoff/vox-compact/parasitics/SS.spef || failed=1; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(COMPACT_DIR)/views VIEWS_BUILD=$(COMPACT_FLOW) || failed=1; \
	$(MAKE) --no-print-directory lef-compare-compact LEF_COMPACT=$(COMPACT_DIR)/views/vox.lef || failed=1; \
	$(MAKE) --no-print-directory hold-offset HOLD_OFFSET_FLOW=$(COMPACT_FLOW) HOLD_OFFSET_SIGNOFF=build/signoff/vox-compact \
	    HOLD_OFFSET_SETTINGS=$(COMPACT_SETTINGS) HOLD_OFFSET_DIR=build/hold_offset/vox-compact || failed=1; \
	test $$failed -eq 0

# Endpoints within 100 ps of failing at a grade's constraints, by class,
# in every mode, at SS (setup, hold) and FF (hold), one session each, in
# OpenROAD's timer as sign-off uses it: of a layout given by GAP_DEF, with
# GAP_SPEF_DIR's SS.spef and FF.spef, or estimated from the placement when
# GAP_SPEF_DIR is empty, or by the flow's extraction when it is 'extract'.
# GAP_GRADE names the grade whose constraints apply (empty for 1.0 GHz).
.PHONY: gap tables-base tables-grade tables-compact
GAP_DIR ?= build/gap/base
GAP_DEF ?= $(FINAL_DIR)/vox.def
GAP_SPEF_DIR ?= build/signoff/vox/parasitics
GAP_GRADE ?=
GAP_TITLE ?= Endpoints by class
GAP_THREADS ?= 2
GAP_TABLES := $(foreach mode,func shift bist,$(foreach tag,SS FF,$(GAP_DIR)/$(mode)_$(tag).tsv))
gap_corner = $(if $(filter SS,$(1)),slow,fast)
# Sign-off times a clock gate's clock arc without the condition on its
# enables that the kit's libraries give it; these copies, outside the
# repository, drop exactly those lines from the clock gates' timing arcs
# (ten a library), so that the table reads the clock gates as sign-off does.
GAP_SEQ_DIR := build/gap/liberty
GAP_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach tag,SS FF,$(GAP_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))
$(GAP_SEQ_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@awk '!(prev ~ /timing_type : combinational/ && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) {print} {prev = $$0}' $< > $@.new; \
	    removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	    if [ $$removed -ne 10 ]; then echo "gap: $< lost $$removed lines, not the 10 clock gate conditions"; rm $@.new; exit 1; fi
	@mv $@.new $@
$(GAP_DIR)/%.tsv: $(GAP_DEF) flow/gap.tcl $(LAYOUT_COMMON) $(GAP_SEQ_LIBS) $(if $(filter-out extract,$(GAP_SPEF_DIR)),$(GAP_SPEF_DIR)/SS.spef $(GAP_SPEF_DIR)/FF.spef)
	@mkdir -p $(@D)
	$(call run_stage,gap_$*,env VOX_GRADE=$(GAP_GRADE) GAP_THREADS=$(GAP_THREADS) GAP_DEF=$(GAP_DEF) GAP_SEQ_DIR=$(GAP_SEQ_DIR) \
	    GAP_MODE=$(firstword $(subst _, ,$*)) GAP_CORNER=$(call gap_corner,$(lastword $(subst _, ,$*))) \
	    $(if $(filter extract,$(GAP_SPEF_DIR)),GAP_SPEF=extract,$(if $(GAP_SPEF_DIR),GAP_SPEF=$(GAP_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef)) \
	    GAP_OUT=$@.new $(OPENROAD) -no_splash -exit flow/gap.tcl)
	@mv $@.new $@
$(GAP_DIR)/gap.rst: $(GAP_TABLES) scripts/gap_table.py
	$(PYTHON) scripts/gap_table.py "$(GAP_TITLE)" $(GAP_TABLES) > $@.new
	@mv $@.new $@
gap: $(GAP_DIR)/gap.rst
	@cat $<
tables-base:
	$(MAKE) --no-print-directory -j 6 gap GAP_DIR=build/gap/vox GAP_DEF=$(FINAL_DIR)/vox.def \
	    GAP_SPEF_DIR=build/signoff/vox/parasitics GAP_TITLE="The 1.0 GHz block's routed layout"
tables-grade:
	$(MAKE) --no-print-directory -j 6 gap GAP_DIR=build/gap/vox-1100 GAP_DEF=$(GRADE_FINAL)/vox.def GAP_GRADE=$(GRADE) \
	    GAP_SPEF_DIR=build/signoff/vox-1100/parasitics GAP_TITLE="The 1.1 GHz grade's routed layout"
# Hold buffers of a routed layout (HOLD_CAUSES_FLOW, a flow folder) by class
# and by cause, from their paths on extracted wires
.PHONY: hold-causes
HOLD_CAUSES_FLOW ?= $(FLOW_BUILD)
HOLD_CAUSES_GRADE ?=
HOLD_CAUSES_SETTINGS ?= $(if $(HOLD_CAUSES_GRADE),flow/grade_$(HOLD_CAUSES_GRADE).tcl)
HOLD_CAUSES_DIR ?= build/checks/vox/hold
hold-causes:
	@mkdir -p $(HOLD_CAUSES_DIR)
	@rm -f $(HOLD_CAUSES_DIR)/causes.tsv $(HOLD_CAUSES_DIR)/ends.tsv
	env FLOW_BUILD=$(HOLD_CAUSES_FLOW) VOX_GRADE=$(HOLD_CAUSES_GRADE) GRADE_SETTINGS=$(HOLD_CAUSES_SETTINGS) \
	    HOLD_CAUSES_OUT=$(HOLD_CAUSES_DIR)/ends.tsv HOLD_CAUSES_SUMMARY=$(HOLD_CAUSES_DIR)/causes.tsv \
	    $(PNR_RUN) flow/hold_causes.tcl > $(HOLD_CAUSES_DIR)/hold_causes.log 2>&1 || { tail -5 $(HOLD_CAUSES_DIR)/hold_causes.log; exit 1; }
	@column -t -s '	' $(HOLD_CAUSES_DIR)/causes.tsv
tables-compact:
	$(MAKE) --no-print-directory -j 6 gap GAP_DIR=build/gap/vox-compact GAP_DEF=$(COMPACT_FINAL)/vox.def \
	    GAP_SPEF_DIR=build/signoff/vox-compact/parasitics GAP_TITLE="The compact derivative's routed layout"
tables: tables-base tables-grade tables-compact
	$(MAKE) --no-print-directory crossings-vox
	$(MAKE) --no-print-directory crossings-vox-1100
	$(MAKE) --no-print-directory crossings-vox-compact
	$(MAKE) --no-print-directory crossings-bad
	$(MAKE) --no-print-directory hold-causes
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_FLOW=$(GRADE_FLOW) HOLD_CAUSES_GRADE=$(GRADE) HOLD_CAUSES_DIR=$(GRADE_DIR)/checks/hold
	$(MAKE) --no-print-directory hold-causes HOLD_CAUSES_FLOW=$(COMPACT_FLOW) HOLD_CAUSES_SETTINGS=$(COMPACT_SETTINGS) HOLD_CAUSES_DIR=$(COMPACT_DIR)/checks/hold

# Each macro's clock gate on a routed layout at SS, with its sign-off's
# parasitics: distance from the macro's pin, clock advance and enable slack
.PHONY: macro-gates
GATES_DIR ?= build/checks/vox/gates
GATES_SPEF ?= build/signoff/vox/parasitics/SS.spef
GATES_DEF ?= $(FINAL_DIR)/vox.def
GATES_GRADE ?=
macro-gates: $(GAP_SEQ_LIBS)
	@mkdir -p $(GATES_DIR)
	@rm -f $(GATES_DIR)/gates.tsv
	env VOX_GRADE=$(GATES_GRADE) GATES_SEQ_DIR=$(GAP_SEQ_DIR) GATES_DEF=$(GATES_DEF) GATES_SPEF=$(GATES_SPEF) GATES_OUT=$(GATES_DIR)/gates.tsv \
	    $(OPENROAD) -no_splash -threads 2 -exit flow/macro_gates.tcl > $(GATES_DIR)/macro_gates.log 2>&1 || { tail -5 $(GATES_DIR)/macro_gates.log; exit 1; }
	@column -t -s '	' $(GATES_DIR)/gates.tsv

# ECO stage: the patches in eco/, in name order, applied to a copy of the RTL
# and the benches, the registers they change found by proof, their cones
# mapped onto spare cells of a routed base, and the base's routed database
# edited. The base is a flow folder (ECO_BASE, the 1.0 GHz block's by
# default; ECO_BASE_GRADE names its grade), so the stage serves either
# grade. With no patch in eco/ the stage does nothing. A change that needs
# it also needs a sign-off configuration with its [frozen] table.
.PHONY: eco eco-src eco-synth eco-points eco-cone eco-gds
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_GRADE ?=
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_POINTS_DIR := $(ECO_DIR)/points
ECO_CONE_DIR := $(ECO_DIR)/cone
ECO_FINAL_DIR := $(ECO_DIR)/final
ifeq ($(ECO_PATCHES),)
eco eco-src eco-synth eco-points eco-cone eco-gds:
	@echo "$@: eco/ holds no patch, so the ECO stage has nothing to do"
else
$(ECO_SRC)/inputs.sha256: $(RTL) $(wildcard tb/*.sv tb/models/*.sv) design.json $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json --root $(ECO_SRC) > $@
$(ECO_RTL): $(ECO_SRC)/design.json
eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched copy, with the base's script and constraints
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL) constraints/vox_func.sdc constraints/vox_grades.sdc constraints/vox_clocks.sdc constraints/vox_ports.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(ECO_SYNTH_DIR)/vox_synth.v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,env VOX_GRADE=$(ECO_BASE_GRADE) $(SYNTH_RUN) $(ECO_SYNTH_DIR) constraints/vox_func.sdc $(ECO_RTL))
eco-synth: $(ECO_SYNTH_DIR)/vox_synth.v
	@cat $(ECO_SYNTH_DIR)/units.rpt

# The registers whose next state the patches change: the compare points that
# the equivalence proof between the base's and the patched netlists leaves
# open
$(ECO_POINTS_DIR)/registers.txt: $(ECO_BASE)/synth/vox_synth.v $(ECO_SYNTH_DIR)/vox_synth.v $(ECO_POINTS_FILES)
	@mkdir -p $(@D)
	$(call run_stage,points,$(ECO_POINTS_RUN) $(ECO_POINTS_DIR) $(ECO_BASE)/synth/vox_synth.v $(ECO_SYNTH_DIR)/vox_synth.v)
eco-points: $(ECO_POINTS_DIR)/registers.txt

# Their new cones mapped onto the base layout's netlist. In metal mode
# (the default) every gate goes onto a spare cell within the plan's reach;
# ECO_MODE=place adds new cells instead, for a fix with no spare near enough.
# Random simulation of both netlists cross-checks the proof's list.
ECO_MODE ?= metal
ECO_PREFIX ?= eco_
SPARE_REACH := $(shell sed -n 's/^set spare_reach //p' flow/settings.tcl)
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB_DIR)/asap7sc7p5t_$(group))) \
    $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib
ECO_CONE_FLAGS := $(if $(filter metal,$(ECO_MODE)),--spares --reach $(SPARE_REACH))
$(ECO_DIR)/mode: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_MODE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_CONE_DIR)/inputs.sha256: $(ECO_BASE)/synth/vox_synth.v $(ECO_SYNTH_DIR)/vox_synth.v $(ECO_POINTS_DIR)/registers.txt $(RTL) $(ECO_RTL) $(ECO_BASE)/final/vox.def $(ECO_DIR)/mode scripts/eco_cone.py flow/settings.tcl FORCE
	$(stamp)
$(ECO_CONE_DIR)/edits.tsv: $(ECO_CONE_DIR)/inputs.sha256
	@mkdir -p $(@D)
	$(call run_stage,cone,$(PYTHON) scripts/eco_cone.py --base $(ECO_BASE)/synth/vox_synth.v --patched $(ECO_SYNTH_DIR)/vox_synth.v \
	    --changed $(ECO_POINTS_DIR)/registers.txt --rtl rtl $(ECO_SRC)/rtl --layout $(ECO_BASE)/final/vox.v --def $(ECO_BASE)/final/vox.def \
	    $(addprefix --lib ,$(ECO_LIBS)) --prefix $(ECO_PREFIX) $(ECO_CONE_FLAGS) \
	    --edits $@ --report $(ECO_CONE_DIR)/cone.rpt)
	@cat $(ECO_CONE_DIR)/cone.rpt
eco-cone: $(ECO_CONE_DIR)/edits.tsv

# The edits on the base's routed database: new cells placed around the held
# ones, the touched nets routed again, fill, and the final DEF and netlist
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_CONE_DIR)/edits.tsv $(ECO_BASE)/final/vox.def $(ECO_DIR)/mode $(LAYOUT_COMMON) flow/eco.tcl tools/tools.mk FORCE
	$(stamp)
$(ECO_FINAL_DIR)/vox.def: $(ECO_FINAL_DIR)/inputs.sha256
	$(call run_stage,eco,env VOX_GRADE=$(ECO_BASE_GRADE) GRADE_SETTINGS=$(if $(ECO_BASE_GRADE),flow/grade_$(ECO_BASE_GRADE).tcl) ECO_BASE=$(ECO_BASE)/final ECO_OUT=$(ECO_FINAL_DIR) ECO_EDITS=$(ECO_CONE_DIR)/edits.tsv ECO_MODE=$(ECO_MODE) $(PNR_RUN) flow/eco.tcl)
	@cat $(ECO_FINAL_DIR)/summary.rpt
$(ECO_FINAL_DIR)/vox.v: $(ECO_FINAL_DIR)/vox.def
	@test -f $@ || { echo "eco: the stage wrote no netlist $@"; exit 1; }
$(ECO_FINAL_DIR)/vox.gds: $(ECO_FINAL_DIR)/vox.def flow/gds_merge.py flow/settings.tcl
	$(call run_stage,gds,$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_FINAL_DIR)/vox.def --settings flow/settings.tcl --out $@)
eco: $(ECO_FINAL_DIR)/vox.def
eco-gds: $(ECO_FINAL_DIR)/vox.gds
endif

# Checks of the macro clock gates, BIST, power by activity and the fold
include mk/gate_check.mk
include mk/bist.mk
include mk/power.mk
include mk/ir.mk
include mk/fold.mk
include mk/lef.mk
include mk/clock_power.mk
include mk/hold_offset.mk
include mk/channels.mk
include mk/tree_trial.mk
include mk/crossings.mk
