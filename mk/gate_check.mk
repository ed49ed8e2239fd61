# Clock gates of the SRAM macros: every rising edge at a macro's clock pin
# must fall in a cycle in which the macro is requested, in the workload and
# BIST runs of the testbench. The check runs on the RTL of GATE_DESIGN_JSON,
# or on GATE_NETLIST with the kit's cell models:
#   make gate-check
#   make gate-check GATE_NETLIST=build/vox-1100/flow/final/vox.v
# gate-check-bad ties one gate's enable high and passes only if the check
# then fails on that macro alone.
.PHONY: gate-check gate-check-bad
GATE_DESIGN_JSON ?= $(GRADE_SRC)/design.json
GATE_NETLIST ?=
GATE_DIR ?= build/gate_check/$(if $(GATE_NETLIST),netlist,rtl)
GATE_PERIOD ?= 0.909
GATE_TB ?= tb/vox_tb.sv
GATE_TIMEOUT ?= 600
GATE_RUNS := workload bist
GATE_EXPECT_FAIL ?=
gate_field = $(PYTHON) -c 'import json; d = json.load(open("$(GATE_DESIGN_JSON)")); print($(1))'
GATE_NETLIST_MODELS := $(KIT_MODELS) $(GATE_DIR)/kit_vt.v $(filter-out tb/models/kit_cells.sv,$(SIM_MODELS))
ifeq ($(GATE_NETLIST),)
GATE_SIM = $(SIM_RUN) vox_tb $(SIM_MODELS) $$files
else
GATE_SIM = $(SIM_GATE_RUN) vox_tb $(GATE_NETLIST_MODELS) $(GATE_NETLIST)
endif

# The monitor carries the bench's time unit and goes just before the bench,
# because the kit's cell models set a coarser one and the bench sets none.
# A netlist run ties scan_out low (see the monitor).
gate-check:
	@test -f $(GATE_DESIGN_JSON) || { echo "gate-check: no $(GATE_DESIGN_JSON) (make grade-src)"; exit 1; }
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/*.log $(GATE_DIR)/*.status $(GATE_DIR)/*.time $(GATE_DIR)/report.txt $(GATE_DIR)/kit_vt.v
ifneq ($(GATE_NETLIST),)
	@test -f $(GATE_NETLIST) || { echo "gate-check: no netlist $(GATE_NETLIST)"; exit 1; }
	$(PYTHON) scripts/kit_vt_models.py $(GATE_NETLIST) $(GATE_DIR)/kit_vt.v $(filter-out %/empty.v,$(KIT_MODELS))
endif
	@$(call gate_field,"\n".join(d["bench"]["plusargs"])) > $(GATE_DIR)/plusargs
	@files=$$($(call gate_field," ".join(d["files"]))) || exit 1; \
	for test in $(GATE_RUNS); do \
	    plusargs=$$(grep -m1 -E "^\+test=$$test( |$$)" $(GATE_DIR)/plusargs) || { echo "gate-check: no $$test run in $(GATE_DESIGN_JSON)"; exit 1; }; \
	    echo "gate-check: $$plusargs"; \
	    ( start=$$SECONDS; \
	      timeout $(GATE_TIMEOUT) $(GATE_SIM) tb/vox_gate_monitor.sv $(GATE_TB) $$plusargs \
	          +period_ns=$(GATE_PERIOD) $(if $(GATE_NETLIST),+gate_tie_scan_out) > $(GATE_DIR)/$$test.log 2>&1; \
	      echo $$? > $(GATE_DIR)/$$test.status; \
	      echo "gate-check: $$test run, $$((SECONDS - start)) s" | tee $(GATE_DIR)/$$test.time ) & \
	done; wait
	@$(PYTHON) scripts/gate_check.py --report $(GATE_DIR)/report.txt $(if $(GATE_EXPECT_FAIL),--expect-fail $(GATE_EXPECT_FAIL)) \
	    $(foreach test,$(GATE_RUNS),--run $(test) $(GATE_DIR)/$(test).log $$(cat $(GATE_DIR)/$(test).status 2>/dev/null || echo none))

# A netlist gets u_enc.u_pool_mem0's gate tied, the RTL the one in the
# 128x64 wrapper, which serves u_bin.u_beam_mem alone.
GATE_BAD_DIR ?= build/gate_check/bad_$(if $(GATE_NETLIST),netlist,rtl)
gate-check-bad:
	@mkdir -p $(GATE_BAD_DIR)
ifeq ($(GATE_NETLIST),)
	@test -f $(GATE_DESIGN_JSON) || { echo "gate-check-bad: no $(GATE_DESIGN_JSON) (make grade-src)"; exit 1; }
	@wrapper=$$($(call gate_field,next(f for f in d["files"] if f.endswith("/vox_sram_128x64.sv")))) || exit 1; \
	echo "$(PYTHON) scripts/tie_gate_enable.py $$wrapper $(GATE_BAD_DIR)/vox_sram_128x64.sv --instance u_clock_gate --pin enable"; \
	$(PYTHON) scripts/tie_gate_enable.py $$wrapper $(GATE_BAD_DIR)/vox_sram_128x64.sv --instance u_clock_gate --pin enable
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); hits = [n for n, f in enumerate(d["files"]) if f.endswith("/vox_sram_128x64.sv")]; assert len(hits) == 1, sys.argv[1]; d["files"][hits[0]] = sys.argv[2]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(GATE_DESIGN_JSON) $(GATE_BAD_DIR)/vox_sram_128x64.sv $(GATE_BAD_DIR)/design.json
	@$(MAKE) --no-print-directory gate-check GATE_DESIGN_JSON=$(GATE_BAD_DIR)/design.json GATE_DIR=$(GATE_BAD_DIR) \
	    GATE_EXPECT_FAIL=u_bin.u_beam_mem
else
	$(PYTHON) scripts/tie_gate_enable.py $(GATE_NETLIST) $(GATE_BAD_DIR)/vox.v --instance u_enc.u_pool_mem0.u_clock_gate.u_icg --pin ENA
	@$(MAKE) --no-print-directory gate-check GATE_NETLIST=$(GATE_BAD_DIR)/vox.v GATE_DIR=$(GATE_BAD_DIR) \
	    GATE_EXPECT_FAIL=u_enc.u_pool_mem0
endif
