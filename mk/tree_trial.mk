# The clock tree stage's tree alone, on a scan stage's database, at a given
# skew limit (flow/tree_trial.tcl); it writes no database
.PHONY: tree-trial
TREE_TRIAL_DB ?= $(FLOW_BUILD)/scan/vox.odb
TREE_TRIAL_SKEW ?=
TREE_TRIAL_DIR ?= build/tree_trial
TREE_TRIAL_NAME ?= trial
tree-trial:
	@test -f $(TREE_TRIAL_DB) || { echo "tree-trial: no database $(TREE_TRIAL_DB)"; exit 1; }
	@mkdir -p $(TREE_TRIAL_DIR)
	@env TREE_TRIAL_DB=$(TREE_TRIAL_DB) TREE_TRIAL_SKEW=$(TREE_TRIAL_SKEW) $(PNR_RUN) flow/tree_trial.tcl \
	    > $(TREE_TRIAL_DIR)/$(TREE_TRIAL_NAME).log 2>&1 || { tail -20 $(TREE_TRIAL_DIR)/$(TREE_TRIAL_NAME).log; exit 1; }
	@grep '^tree trial:' $(TREE_TRIAL_DIR)/$(TREE_TRIAL_NAME).log
