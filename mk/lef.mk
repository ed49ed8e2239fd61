# LEF of the compact derivative against release 1.4's
.PHONY: lef-compare-compact lef-compare-variant lef-compare-bad-west lef-compare-bad-grid lef-compare-bad-unread lef-compare-bad-missing

# The north and south pins move by whole tracks of both M5 (0.048 um) and
# M7 (0.064 um), so the group's offset must be a multiple of 0.192 um.
LEF_GRID := 0.192
LEF_COMPACT ?= build/vox-compact/views/vox.lef
lef_compare_derivative = $(PYTHON) scripts/compare_lef.py --derivative --grid $(LEF_GRID) $(REFERENCE_LEF) $(1)
lef-compare-compact:
	$(call lef_compare_derivative,$(LEF_COMPACT))

# Synthetic derivatives of the reference, never committed
LEF_VARIANT_DIR ?= build/lef_variants
LEF_VARIANT_WIDTH := 306.6
LEF_VARIANT_OFFSET := -38.4
LEF_BAD_WEST_PIN := pt_valid
LEF_BAD_WEST_MOVE := 0.192
LEF_BAD_GRID_OFFSET := -38.25
LEF_BAD_STATEMENT := TAPERRULE signal_taper ;

# variant file, options
lef_variant = mkdir -p $(LEF_VARIANT_DIR) && \
	$(PYTHON) scripts/lef_variant.py $(REFERENCE_LEF) $(1) --width $(LEF_VARIANT_WIDTH) $(2)

# A bad input passes only when the comparison fails on it with the
# expected line in its output: input, text of that line
lef_expect_fail = \
	echo "$@: $(call lef_compare_derivative,$(1))"; \
	$(call lef_compare_derivative,$(1)) > $(LEF_VARIANT_DIR)/$@.log 2>&1; \
	status=$$?; \
	sed 's/^/    /' $(LEF_VARIANT_DIR)/$@.log; \
	if [ $$status -eq 0 ]; then echo "$@: the comparison passed a bad input"; exit 1; fi; \
	reason=$$(grep -F -m1 -- "$(2)" $(LEF_VARIANT_DIR)/$@.log) || { echo "$@: the comparison failed, but not on \"$(2)\""; exit 1; }; \
	echo "$@: failed as expected on: $$(echo $$reason)"

lef-compare-variant:
	@$(call lef_variant,$(LEF_VARIANT_DIR)/good.lef,--offset $(LEF_VARIANT_OFFSET))
	$(call lef_compare_derivative,$(LEF_VARIANT_DIR)/good.lef)

lef-compare-bad-west:
	@$(call lef_variant,$(LEF_VARIANT_DIR)/bad_west.lef,--offset $(LEF_VARIANT_OFFSET) --move-west $(LEF_BAD_WEST_PIN) --move-by $(LEF_BAD_WEST_MOVE))
	@$(call lef_expect_fail,$(LEF_VARIANT_DIR)/bad_west.lef,pin $(LEF_BAD_WEST_PIN) on the west edge: moved)

lef-compare-bad-grid:
	@$(call lef_variant,$(LEF_VARIANT_DIR)/bad_grid.lef,--offset $(LEF_BAD_GRID_OFFSET))
	@$(call lef_expect_fail,$(LEF_VARIANT_DIR)/bad_grid.lef,is not a multiple of $(LEF_GRID) um)

lef-compare-bad-unread:
	@$(call lef_variant,$(LEF_VARIANT_DIR)/bad_unread.lef,--offset $(LEF_VARIANT_OFFSET) --add-statement '$(LEF_BAD_STATEMENT)')
	@$(call lef_expect_fail,$(LEF_VARIANT_DIR)/bad_unread.lef,unread statement in pin)

lef-compare-bad-missing:
	@mkdir -p $(LEF_VARIANT_DIR)
	@rm -f $(LEF_VARIANT_DIR)/missing.lef
	@$(call lef_expect_fail,$(LEF_VARIANT_DIR)/missing.lef,can't read)
