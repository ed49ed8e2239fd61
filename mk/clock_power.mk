# Clock network power of a sign-off run, by part

.PHONY: clock-power clock-power-bad

CLOCK_POWER_SIGNOFF_DIR ?= build/signoff/vox
CLOCK_POWER_DEF ?= $(FINAL_DIR)/vox.def
CLOCK_POWER_OUTPUT ?= build/power/clock/$(notdir $(CLOCK_POWER_SIGNOFF_DIR)).rst
CLOCK_POWER_DIR ?= $(basename $(CLOCK_POWER_OUTPUT))
CLOCK_POWER_NETS := $(CLOCK_POWER_DIR)/nets.tsv

$(CLOCK_POWER_NETS): $(CLOCK_POWER_SIGNOFF_DIR)/power/instances.tsv $(CLOCK_POWER_SIGNOFF_DIR)/parasitics/TT.spef flow/clock_power.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$SECONDS; \
	env CLOCK_POWER_SIGNOFF_DIR=$(CLOCK_POWER_SIGNOFF_DIR) CLOCK_POWER_NETS=$@ \
	    $(STA) -no_splash -threads 2 -exit flow/clock_power.tcl > $(@D)/session.log 2>&1; \
	status=$$?; echo "clock-power: timer session, $$((SECONDS - start)) s"; \
	grep '^CLOCK POWER\|^Error' $(@D)/session.log; \
	test $$status -eq 0 && grep -q '^CLOCK POWER NETS' $(@D)/session.log || { rm -f $@; exit 1; }

clock-power: $(CLOCK_POWER_NETS) scripts/clock_power.py
	$(PYTHON) scripts/clock_power.py $(CLOCK_POWER_SIGNOFF_DIR) --def $(CLOCK_POWER_DEF) --nets $(CLOCK_POWER_NETS) \
	    --settings flow/settings.tcl --output $(CLOCK_POWER_OUTPUT)

# The same run with the macro branch buffers' rows taken out of sign-off's
# instance table must fail, and must fail on those rows.
CLOCK_POWER_BAD_DIR ?= $(CLOCK_POWER_DIR)/bad
clock-power-bad: $(CLOCK_POWER_NETS) scripts/clock_power.py
	@rm -rf $(CLOCK_POWER_BAD_DIR)
	@mkdir -p $(CLOCK_POWER_BAD_DIR)/power
	ln -s $(abspath $(CLOCK_POWER_SIGNOFF_DIR))/report.json $(CLOCK_POWER_BAD_DIR)/report.json
	ln -s $(abspath $(CLOCK_POWER_SIGNOFF_DIR))/power/clocks.log $(CLOCK_POWER_BAD_DIR)/power/clocks.log
	ln -s $(abspath $(CLOCK_POWER_SIGNOFF_DIR))/power/power.tcl $(CLOCK_POWER_BAD_DIR)/power/power.tcl
	grep -v '_clk_buf	' $(CLOCK_POWER_SIGNOFF_DIR)/power/instances.tsv > $(CLOCK_POWER_BAD_DIR)/power/instances.tsv
	@if $(PYTHON) scripts/clock_power.py $(CLOCK_POWER_BAD_DIR) --def $(CLOCK_POWER_DEF) --nets $(CLOCK_POWER_NETS) \
	    --settings flow/settings.tcl --output $(CLOCK_POWER_BAD_DIR)/clock_power.rst > $(CLOCK_POWER_BAD_DIR)/clock_power.log 2>&1; then \
	    echo "clock-power-bad: the script passed without the macro branch buffers' power"; exit 1; fi
	@cat $(CLOCK_POWER_BAD_DIR)/clock_power.log
	@grep -q '^clock_power: .*no power for [0-9]* clock cells, first .*_clk_buf$$' $(CLOCK_POWER_BAD_DIR)/clock_power.log || \
	    { echo "clock-power-bad: the script failed for another reason"; exit 1; }
	@echo "clock-power-bad: PASS, the script fails on the missing macro branch buffers"
