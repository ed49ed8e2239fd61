# Area, cell density and routing demand by channel of the macro rows
.PHONY: channels channels-plan channels-bad

# The regions and cells come from CHANNELS_DEF, the global route from
# CHANNELS_DB. The flow's .odb files can't be read back by OpenROAD, so the
# routed layout is given as DEF too, by default the same one.
CHANNELS_DEF ?= $(PLACE_DIR)/vox.def
CHANNELS_DB ?= $(CHANNELS_DEF)
CHANNELS_DIR ?= build/channels
CHANNELS_SDC ?= constraints/vox_func.sdc
CHANNELS_THREADS ?= 2
CHANNELS_LEFS = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]')
channel_plan = $(PYTHON) scripts/channel_plan.py

$(CHANNELS_DIR)/gcells.tsv: $(CHANNELS_DB) flow/channel_demand.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call run_stage,channel_demand,env CHANNELS_DEF=$(CHANNELS_DB) CHANNELS_SDC=$(CHANNELS_SDC) CHANNELS_OUT=$@ \
	    CHANNELS_THREADS=$(CHANNELS_THREADS) $(OPENROAD) -no_splash -exit flow/channel_demand.tcl)

$(CHANNELS_DIR)/channels.txt: $(CHANNELS_DIR)/gcells.tsv $(CHANNELS_DEF) scripts/channel_plan.py flow/settings.tcl
	@rm -f $(CHANNELS_DIR)/figures.json
	$(channel_plan) report --def $(CHANNELS_DEF) --lef $(CHANNELS_LEFS) --gcells $< --settings flow/settings.tcl \
	    --figures $(CHANNELS_DIR)/figures.json > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
channels: $(CHANNELS_DIR)/channels.txt
	@column -t -s '	' $<

# Expected density and vertical use of candidate openings, west edge to east
# edge, from the figures that the channels target wrote
CHANNELS_WIDTHS ?= 3 9 35.52 40 28 16.56 3
CHANNELS_CORE_WIDTH ?= 302.28
channels-plan: $(CHANNELS_DIR)/channels.txt
	$(channel_plan) plan --figures $(CHANNELS_DIR)/figures.json --widths "$(CHANNELS_WIDTHS)" --core-width $(CHANNELS_CORE_WIDTH) \
	    > $(CHANNELS_DIR)/plan.txt.new || { cat $(CHANNELS_DIR)/plan.txt.new; exit 1; }
	@mv $(CHANNELS_DIR)/plan.txt.new $(CHANNELS_DIR)/plan.txt
	@column -t -s '	' $(CHANNELS_DIR)/plan.txt

# Bad inputs made from the good ones: a dump cut short, a garbled gcell
# line, a garbled component, a missing DEF and widths that overrun the core.
# Each must end in the unreadable line, or the target fails.
CHANNELS_BAD_DIR ?= $(CHANNELS_DIR)/bad
channels_expect_fail = \
	echo "$(1): $(2)"; \
	$(2) > $(CHANNELS_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	tail -1 $(CHANNELS_BAD_DIR)/$(1).log | sed 's/^/    /'; \
	if [ $$status -ne 2 ] || ! grep -q '^CHANNELS UNREADABLE: ' $(CHANNELS_BAD_DIR)/$(1).log; then \
	    echo "$(1): exit $$status, not the unreadable input"; failed=1; fi
channels_report = $(channel_plan) report --lef $(CHANNELS_LEFS) --settings flow/settings.tcl
channels-bad: $(CHANNELS_DIR)/gcells.tsv $(CHANNELS_DIR)/channels.txt
	@mkdir -p $(CHANNELS_BAD_DIR)
	@head -n 5000 $(CHANNELS_DIR)/gcells.tsv > $(CHANNELS_BAD_DIR)/cut.tsv
	@sed '100s/\t[0-9]*$$/\tmany/' $(CHANNELS_DIR)/gcells.tsv > $(CHANNELS_BAD_DIR)/garbled.tsv
	@awk '/^COMPONENTS/ {inside = 1} inside && /PLACED/ && !done {sub(/PLACED/, "PLACD"); done = 1} {print}' $(CHANNELS_DEF) > $(CHANNELS_BAD_DIR)/garbled.def
	@rm -f $(CHANNELS_BAD_DIR)/missing.def
	@failed=0; \
	$(call channels_expect_fail,cut,$(channels_report) --def $(CHANNELS_DEF) --gcells $(CHANNELS_BAD_DIR)/cut.tsv); \
	$(call channels_expect_fail,garbled_gcell,$(channels_report) --def $(CHANNELS_DEF) --gcells $(CHANNELS_BAD_DIR)/garbled.tsv); \
	$(call channels_expect_fail,garbled_def,$(channels_report) --def $(CHANNELS_BAD_DIR)/garbled.def --gcells $(CHANNELS_DIR)/gcells.tsv); \
	$(call channels_expect_fail,missing_def,$(channels_report) --def $(CHANNELS_BAD_DIR)/missing.def --gcells $(CHANNELS_DIR)/gcells.tsv); \
	$(call channels_expect_fail,overrun,$(channel_plan) plan --figures $(CHANNELS_DIR)/figures.json --widths "3 9 35.52 40 28 16.56 4" --core-width $(CHANNELS_CORE_WIDTH)); \
	test $$failed -eq 0 && echo "channels-bad: every bad input was refused"
