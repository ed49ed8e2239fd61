# Hold at FF per endpoint, from the hold stage's view to sign-off's
.PHONY: hold-offset hold-offset-views hold-offset-bad
HOLD_OFFSET_FLOW ?= $(FLOW_BUILD)
HOLD_OFFSET_SIGNOFF ?= build/signoff/vox
HOLD_OFFSET_GRADE ?=
HOLD_OFFSET_SETTINGS ?= $(if $(HOLD_OFFSET_GRADE),flow/grade_$(HOLD_OFFSET_GRADE).tcl)
HOLD_OFFSET_DIR ?= build/hold_offset/vox
HOLD_OFFSET_MARGIN ?= 10
HOLD_OFFSET_WINDOW ?= 20
HOLD_OFFSET_ALLOWANCE ?= 2
HOLD_OFFSET_THREADS ?= 2
HOLD_OFFSET_DEF = $(HOLD_OFFSET_FLOW)/final/vox.def
HOLD_OFFSET_MODES := func shift bist

# Each view changes one thing from the one before: the hold stage's own
# (both corners, modes merged, the kit's clock gate arcs, the flow's
# extraction), the fast corner alone, sign-off's clock gate arcs, one mode
# a session, sign-off's parasitics; the last is sign-off's timing itself,
# by the gap table's session
HOLD_OFFSET_VIEWS := stage fast gates $(addprefix extract_,$(HOLD_OFFSET_MODES)) $(addprefix parasitics_,$(HOLD_OFFSET_MODES))
HOLD_OFFSET_TABLES := $(foreach view,$(HOLD_OFFSET_VIEWS),$(HOLD_OFFSET_DIR)/$(view).tsv)
HOLD_OFFSET_SIGNOFF_TABLES := $(foreach mode,$(HOLD_OFFSET_MODES),$(HOLD_OFFSET_DIR)/signoff/$(mode)_FF.tsv)
hold_offset_corners = $(if $(filter stage,$(1)),slow fast,fast)
hold_offset_mode = $(if $(filter extract_% parasitics_%,$(1)),$(lastword $(subst _, ,$(1))),merged)
hold_offset_spef = $(if $(filter parasitics_%,$(1)),$(HOLD_OFFSET_SIGNOFF)/parasitics/FF.spef,extract)
hold_offset_libs = $(if $(filter stage fast,$(1)),,$(GAP_SEQ_DIR))

# The sessions run two at a time, in a make of their own, which also
# builds sign-off's copies of the sequential libraries in the output folder
hold-offset:
	@test -f $(HOLD_OFFSET_DEF) || { echo "hold-offset: no layout $(HOLD_OFFSET_DEF)"; exit 1; }
	@for file in parasitics/FF.spef $(foreach mode,$(HOLD_OFFSET_MODES),timing/$(mode)/FF/sta.tsv); do \
	    test -f $(HOLD_OFFSET_SIGNOFF)/$$file || { echo "hold-offset: no $(HOLD_OFFSET_SIGNOFF)/$$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j 2 hold-offset-views GAP_SEQ_DIR=$(HOLD_OFFSET_DIR)/liberty GAP_DIR=$(HOLD_OFFSET_DIR)/signoff \
	    GAP_DEF=$(HOLD_OFFSET_DEF) GAP_SPEF_DIR=$(HOLD_OFFSET_SIGNOFF)/parasitics GAP_GRADE=$(HOLD_OFFSET_GRADE) GAP_THREADS=$(HOLD_OFFSET_THREADS)
	$(PYTHON) scripts/hold_offset.py --margin $(HOLD_OFFSET_MARGIN) --window $(HOLD_OFFSET_WINDOW) --allowance $(HOLD_OFFSET_ALLOWANCE) \
	    --stage $(HOLD_OFFSET_DIR)/stage.tsv --fast $(HOLD_OFFSET_DIR)/fast.tsv --gates $(HOLD_OFFSET_DIR)/gates.tsv \
	    $(foreach mode,$(HOLD_OFFSET_MODES),--extract $(HOLD_OFFSET_DIR)/extract_$(mode).tsv --parasitics $(HOLD_OFFSET_DIR)/parasitics_$(mode).tsv \
	        --signoff $(HOLD_OFFSET_DIR)/signoff/$(mode)_FF.tsv --reference $(HOLD_OFFSET_SIGNOFF)/timing/$(mode)/FF/sta.tsv) \
	    > $(HOLD_OFFSET_DIR)/offset.rst.new
	@mv $(HOLD_OFFSET_DIR)/offset.rst.new $(HOLD_OFFSET_DIR)/offset.rst
	@cat $(HOLD_OFFSET_DIR)/offset.rst

hold-offset-views: $(HOLD_OFFSET_TABLES) $(HOLD_OFFSET_SIGNOFF_TABLES)

$(HOLD_OFFSET_DIR)/%.tsv: $(HOLD_OFFSET_DEF) flow/hold_offset.tcl $(LAYOUT_COMMON) $(GAP_SEQ_LIBS)
	@mkdir -p $(@D)
	$(call run_stage,$*,env FLOW_BUILD=$(HOLD_OFFSET_FLOW) VOX_GRADE=$(HOLD_OFFSET_GRADE) \
	    GRADE_SETTINGS=$(HOLD_OFFSET_SETTINGS) \
	    HOLD_OFFSET_DEF=$(HOLD_OFFSET_DEF) HOLD_OFFSET_CORNERS="$(call hold_offset_corners,$*)" \
	    HOLD_OFFSET_MODE=$(call hold_offset_mode,$*) HOLD_OFFSET_SPEF=$(call hold_offset_spef,$*) \
	    HOLD_OFFSET_SEQ_DIR=$(call hold_offset_libs,$*) HOLD_OFFSET_THREADS=$(HOLD_OFFSET_THREADS) \
	    HOLD_OFFSET_OUT=$@.new $(PNR_RUN) flow/hold_offset.tcl)
	@mv $@.new $@

# The report must refuse a cut table: this copy of the stage's table loses
# its header and its worst ends, and the target passes only if it fails
HOLD_OFFSET_BAD_DIR ?= $(HOLD_OFFSET_DIR)/bad
hold-offset-bad:
	@test -f $(HOLD_OFFSET_DIR)/stage.tsv || { echo "hold-offset-bad: run hold-offset first"; exit 1; }
	@mkdir -p $(HOLD_OFFSET_BAD_DIR)
	@tail -n +20 $(HOLD_OFFSET_DIR)/stage.tsv > $(HOLD_OFFSET_BAD_DIR)/stage.tsv
	@if $(PYTHON) scripts/hold_offset.py --margin $(HOLD_OFFSET_MARGIN) --window $(HOLD_OFFSET_WINDOW) --allowance $(HOLD_OFFSET_ALLOWANCE) \
	    --stage $(HOLD_OFFSET_BAD_DIR)/stage.tsv --fast $(HOLD_OFFSET_DIR)/fast.tsv --gates $(HOLD_OFFSET_DIR)/gates.tsv \
	    $(foreach mode,$(HOLD_OFFSET_MODES),--extract $(HOLD_OFFSET_DIR)/extract_$(mode).tsv --parasitics $(HOLD_OFFSET_DIR)/parasitics_$(mode).tsv \
	        --signoff $(HOLD_OFFSET_DIR)/signoff/$(mode)_FF.tsv --reference $(HOLD_OFFSET_SIGNOFF)/timing/$(mode)/FF/sta.tsv) \
	    > $(HOLD_OFFSET_BAD_DIR)/offset.rst 2> $(HOLD_OFFSET_BAD_DIR)/error.txt; then \
	    echo "hold-offset-bad: the report took a table without its header"; exit 1; \
	else \
	    echo "hold-offset-bad: the report failed as it must:"; cat $(HOLD_OFFSET_BAD_DIR)/error.txt; \
	fi
