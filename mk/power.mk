# Power by group of a sign-off run's workload, and the power of the BIST run
# on a final netlist with sign-off's corner, parasitics, port loads and
# macro_mw.

.PHONY: power-groups bist-power

# Workload power of a sign-off folder, split by group
POWER_SIGNOFF_DIR ?= build/signoff/vox-1100
POWER_LIMITS ?= signoff/vox-1100.limits.toml
POWER_GROUPS_OUTPUT ?= build/power/groups/$(notdir $(POWER_SIGNOFF_DIR)).rst
power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_SIGNOFF_DIR) --config $(POWER_LIMITS) --output $(POWER_GROUPS_OUTPUT)

# BIST power: the bench's BIST run on the netlist, dumped from the rise of
# bist_start to the rise of bist_done, and over BIST_POWER_IDLE_CYCLES
# before that start in a second run of the same seed. Sign-off's own
# workload activity on the same netlist checks the flow against power_mw.
BIST_POWER_NETLIST ?= build/vox-1100/flow/final/vox.v
BIST_POWER_SIGNOFF_DIR ?= build/signoff/vox-1100
BIST_POWER_LIMITS ?= signoff/vox-1100.limits.toml
BIST_POWER_PERIOD ?= 0.909
BIST_POWER_DIR ?= build/power/bist/$(notdir $(BIST_POWER_SIGNOFF_DIR))
BIST_POWER_SEED ?= 4
BIST_POWER_IDLE_CYCLES ?= 200
BIST_POWER_TIMEOUT ?= 1800
STA ?= sta

# The activity dump goes ahead of the bench, whose time precision it sets.
BIST_POWER_SIM_FILES = $(KIT_MODELS) $(BIST_POWER_DIR)/kit_vt.v $(filter-out tb/models/kit_cells.sv,$(SIM_MODELS)) \
    $(BIST_POWER_NETLIST) tb/vox_activity_dump.sv tb/vox_tb.sv
BIST_POWER_PLUSARGS = +test=bist +seed=$(BIST_POWER_SEED) +period_ns=$(BIST_POWER_PERIOD)

# The run ends at the window's end, before the bench's verdict. From X, the
# scan flops that have no reset leave scan_out unknown, which the bench
# reports every cycle and which makes the run exit 1, so that error alone is
# let through.
define bist_power_sim_check
	grep '^ACTIVITY\|^FIGURE' $(BIST_POWER_DIR)/$(1)_sim.log; \
	echo "bist-power: $$(grep -c 'unknown value on scan_out' $(BIST_POWER_DIR)/$(1)_sim.log) errors on an unknown scan_out"; \
	if grep '^ERROR\|^FATAL\|Fatal' $(BIST_POWER_DIR)/$(1)_sim.log | grep -v -m5 'unknown value on scan_out$$'; then rm -f $@; exit 1; fi; \
	test $$status -le 1 && grep -q '^ACTIVITY WINDOW $(1)' $(BIST_POWER_DIR)/$(1)_sim.log || { rm -f $@; exit 1; };
endef

$(BIST_POWER_DIR)/kit_vt.v: $(BIST_POWER_NETLIST) scripts/kit_vt_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/kit_vt_models.py $(BIST_POWER_NETLIST) $@ $(filter-out %/empty.v,$(KIT_MODELS))

$(BIST_POWER_DIR)/bist.vcd: $(BIST_POWER_DIR)/kit_vt.v tb/vox_activity_dump.sv tb/vox_tb.sv
	@rm -f $@
	@start=$$SECONDS; \
	timeout $(BIST_POWER_TIMEOUT) $(SIM_GATE_RUN) vox_tb $(BIST_POWER_SIM_FILES) $(BIST_POWER_PLUSARGS) \
	    +activity_window=bist +activity_vcd=$@ > $(BIST_POWER_DIR)/bist_sim.log 2>&1; \
	status=$$?; echo "bist-power: BIST window simulation, $$((SECONDS - start)) s"; \
	$(call bist_power_sim_check,bist)

$(BIST_POWER_DIR)/idle.vcd: $(BIST_POWER_DIR)/bist.vcd
	@rm -f $@
	@start_cycle=$$(sed -n 's/^ACTIVITY WINDOW bist cycles \([0-9]*\) to.*/\1/p' $(BIST_POWER_DIR)/bist_sim.log); \
	test -n "$$start_cycle" || { echo "bist-power: no BIST window in $(BIST_POWER_DIR)/bist_sim.log"; exit 1; }; \
	start=$$SECONDS; \
	timeout $(BIST_POWER_TIMEOUT) $(SIM_GATE_RUN) vox_tb $(BIST_POWER_SIM_FILES) $(BIST_POWER_PLUSARGS) \
	    +activity_window=idle +activity_from=$$((start_cycle - $(BIST_POWER_IDLE_CYCLES))) +activity_vcd=$@ \
	    > $(BIST_POWER_DIR)/idle_sim.log 2>&1; \
	status=$$?; echo "bist-power: idle window simulation, $$((SECONDS - start)) s"; \
	$(call bist_power_sim_check,idle) \
	grep -q "^ACTIVITY WINDOW idle cycles .* to $$start_cycle," $(BIST_POWER_DIR)/idle_sim.log || { rm -f $@; exit 1; }

# Instance power of one window: bist, idle, or sign-off's workload
BIST_POWER_ENV = ACTIVITY_SIGNOFF_DIR=$(BIST_POWER_SIGNOFF_DIR) ACTIVITY_NETLIST=$(BIST_POWER_NETLIST) ACTIVITY_SCOPE=vox_tb/dut
define bist_power_window
	@start=$$SECONDS; \
	$(BIST_POWER_ENV) ACTIVITY_SOURCE=$(2) ACTIVITY_OUTPUT=$@ \
	    timeout $(BIST_POWER_TIMEOUT) $(STA) -no_splash -threads 1 -exit flow/activity_power.tcl > $(BIST_POWER_DIR)/$(1)_power.log 2>&1; \
	status=$$?; echo "bist-power: $(1) power, $$((SECONDS - start)) s"; \
	grep '^ACTIVITY PINS\|^ACTIVITY UNANNOTATED\|^Error' $(BIST_POWER_DIR)/$(1)_power.log; \
	if grep -m5 'spef line [0-9]*, .* not found' $(BIST_POWER_DIR)/$(1)_power.log; then \
	    echo "bist-power: the parasitics do not fit $(BIST_POWER_NETLIST)"; rm -f $@; exit 1; fi; \
	test $$status -eq 0 && grep -q '^ACTIVITY PINS' $(BIST_POWER_DIR)/$(1)_power.log || { rm -f $@; exit 1; }
endef
$(BIST_POWER_DIR)/bist.tsv: $(BIST_POWER_DIR)/bist.vcd flow/activity_power.tcl
	$(call bist_power_window,bist,$<)
$(BIST_POWER_DIR)/idle.tsv: $(BIST_POWER_DIR)/idle.vcd flow/activity_power.tcl
	$(call bist_power_window,idle,$<)
$(BIST_POWER_DIR)/workload.tsv: $(BIST_POWER_NETLIST) $(BIST_POWER_SIGNOFF_DIR)/activity/activity.tcl flow/activity_power.tcl
	@mkdir -p $(@D)
	$(call bist_power_window,workload,$(BIST_POWER_SIGNOFF_DIR)/activity/activity.tcl)

window_note = $(shell sed -n 's/^ACTIVITY WINDOW $(1) \(.*\), time .*/\1/p' $(BIST_POWER_DIR)/$(1)_sim.log)
bist-power: $(BIST_POWER_DIR)/workload.tsv $(BIST_POWER_DIR)/idle.tsv $(BIST_POWER_DIR)/bist.tsv scripts/power_groups.py
	$(PYTHON) scripts/power_groups.py $(BIST_POWER_SIGNOFF_DIR) --config $(BIST_POWER_LIMITS) \
	    --window workload=$(BIST_POWER_DIR)/workload.tsv --window idle=$(BIST_POWER_DIR)/idle.tsv --window bist=$(BIST_POWER_DIR)/bist.tsv \
	    --note "workload=sign-off's workload activity (activity/activity.tcl)" \
	    --note "idle=$(call window_note,idle), before the BIST start" \
	    --note "bist=$(call window_note,bist), from the rise of bist_start to the rise of bist_done" \
	    --validate workload --step idle,bist --output $(BIST_POWER_DIR)/bist_power.rst
