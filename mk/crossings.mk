# Paths between the clock domains of a routed layout and the clock arrival
# at its registers (flow/crossings.tcl), on the parasitics of a sign-off
# output folder (CROSS_SIGNOFF), one corner a session: the setup paths at
# SS, the hold paths at FF. 'make crossings-vox', 'crossings-vox-1100' and
# 'crossings-vox-compact' take each level's layout and its sign-off folder
# under CROSS_SIGNOFF_ROOT. crossings-bad names a unit that the block does not have,
# and must fail.
.PHONY: crossings crossings-vox crossings-vox-1100 crossings-vox-compact crossings-bad
CROSS_DEF ?= $(FINAL_DIR)/vox.def
CROSS_SIGNOFF_ROOT ?= build/signoff
CROSS_SIGNOFF ?= $(CROSS_SIGNOFF_ROOT)/vox
CROSS_GRADE ?=
CROSS_DIR ?= build/crossings/vox
CROSS_THREADS ?= 2
CROSS_CLK_UNIT ?= u_regs
CROSS_AXI_UNIT ?= u_axi
cross_corner = $(if $(filter SS,$(1)),slow,fast)

$(CROSS_DIR)/%.tsv: $(CROSS_DEF) $(CROSS_SIGNOFF)/parasitics/%.spef flow/crossings.tcl $(LAYOUT_COMMON) $(GAP_SEQ_LIBS)
	@mkdir -p $(@D)
	$(call run_stage,crossings_$*,env VOX_GRADE=$(CROSS_GRADE) CROSS_THREADS=$(CROSS_THREADS) CROSS_DEF=$(CROSS_DEF) \
	    CROSS_SPEF=$(CROSS_SIGNOFF)/parasitics/$*.spef CROSS_CORNER=$(call cross_corner,$*) CROSS_SEQ_DIR=$(GAP_SEQ_DIR) \
	    CROSS_CLK_UNIT=$(CROSS_CLK_UNIT) CROSS_AXI_UNIT=$(CROSS_AXI_UNIT) \
	    CROSS_OUT=$@.new CROSS_REPORT=$(@D)/$*.rpt $(OPENROAD) -no_splash -exit flow/crossings.tcl)
	@mv $@.new $@

crossings: $(CROSS_DIR)/SS.tsv $(CROSS_DIR)/FF.tsv
	@column -t -s '	' $^

crossings-vox:
	$(MAKE) --no-print-directory -j 2 crossings
crossings-vox-1100:
	$(MAKE) --no-print-directory -j 2 crossings CROSS_DEF=$(GRADE_FINAL)/vox.def CROSS_GRADE=$(GRADE) \
	    CROSS_SIGNOFF=$(CROSS_SIGNOFF_ROOT)/vox-1100 CROSS_DIR=build/crossings/vox-1100
crossings-vox-compact:
	$(MAKE) --no-print-directory -j 2 crossings CROSS_DEF=$(COMPACT_FINAL)/vox.def \
	    CROSS_SIGNOFF=$(CROSS_SIGNOFF_ROOT)/vox-compact CROSS_DIR=build/crossings/vox-compact

crossings-bad:
	@rm -rf build/crossings/bad
	@if $(MAKE) --no-print-directory build/crossings/bad/FF.tsv CROSS_DIR=build/crossings/bad CROSS_AXI_UNIT=u_none \
	    > build/crossings/bad.log 2>&1; then \
	    echo "crossings-bad: a unit without registers gave figures"; exit 1; fi
	@grep -q "crossings: no axi_clk register in u_none" build/crossings/bad/crossings_FF.log || \
	    { echo "crossings-bad: failed, but not on the missing unit"; tail -5 build/crossings/bad.log; exit 1; }
	@echo "crossings-bad: the report fails on a unit without registers, as it must"
