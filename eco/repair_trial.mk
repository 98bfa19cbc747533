# =============================================================================
# repair_trial.mk : ECO timing stage forced through its repair branch
# =============================================================================
# Not part of the release: the trial writes only below TRIAL_DIR. BUILD must
# name a build that holds release 1.0 and its Liberty copies, since the route
# compares with its database.
TRIAL_DIR     ?= /var/cache/fde/trial
TRIAL_FROM    ?= $(ECO_DIR)
TRIAL_INPUT   := $(TRIAL_DIR)/3_settle.odb
TRIAL_OUTPUT  := $(TRIAL_DIR)/4_timing.odb
TRIAL_TIMING  := $(TRIAL_DIR)/timing
TRIAL_RUN     := $(TRIAL_DIR)/run
TRIAL_SDC_DIR := constraints/trial
TRIAL_SDC     := $(wildcard $(TRIAL_SDC_DIR)/*.sdc)
TRIAL_PATCH   := eco/repair_trial.patch

.PHONY: eco-repair-trial eco-repair-trial-input eco-repair-trial-figures

eco-repair-trial:       $(TRIAL_OUTPUT)
eco-repair-trial-input: $(TRIAL_INPUT)

# =============================================================================
# Input
# =============================================================================
# A copy, so that a later ECO build cannot change the database under the trial
$(TRIAL_INPUT):
	@mkdir -p $(@D)
	cp $(TRIAL_FROM)/3_settle.odb $@

# =============================================================================
# Timing stage with the trial constraints
# =============================================================================
# flow/eco_timing.tcl reads constraints/fde_<mode>.sdc from its working
# folder, and every other step names its scripts from there too. The stage
# therefore runs in a folder of its own whose scripts are the project's,
# whose constraints are constraints/trial, and whose flow is the project's
# with the repair branch's fixes of eco/repair_trial.patch, which release 1.1's
# stages do not read.
# The three report sessions run side by side, so each takes one thread and
# the trial stays within NUM_THREADS.
$(TRIAL_OUTPUT): ECO_REPORT_THREADS := 1

$(TRIAL_OUTPUT): $(TRIAL_INPUT) $(ECO_TIMING_IN) $(TRIAL_SDC) $(TRIAL_PATCH) $(ECO_ROUTE_FILES) flow/eco_check.py flow/eco_restore.py \
                 $(ECO_SETTLE_FILES) FORCE
	@test -f $(ECO_BASE) || { echo "ECO trial: no release database $(ECO_BASE), set BUILD"; exit 1; }
	@rm -rf $(TRIAL_RUN)
	@mkdir -p $(TRIAL_RUN)
	@cp -r $(CURDIR)/flow $(TRIAL_RUN)/flow
	@patch -s -d $(TRIAL_RUN) -p1 < $(CURDIR)/$(TRIAL_PATCH)
	@ln -s $(CURDIR)/scripts $(TRIAL_RUN)/
	@ln -s $(CURDIR)/$(TRIAL_SDC_DIR) $(TRIAL_RUN)/constraints
	@cd $(TRIAL_RUN) && $(STAGE) eco_timing_trial $@ --in $(abspath $(filter-out %.lib,$(STAGE_INPUTS)) $(ECO_BASE)) \
	  --env DONT_USE REPAIR_PASSES REPAIR_TNS REPAIR_ITERATIONS SIGNAL_LAYERS CTS_LAYERS ROUTE_ADJUSTMENT FILL_CELLS \
	  ECO_MODES ECO_ROUTE_STEPS ECO_CORNER_PASSES NUM_THREADS \
	  -- sh -c '$(call eco_timing_stage,$(TRIAL_TIMING),$<,$@)'

# =============================================================================
# Figures
# =============================================================================
# Before its first change, the shift session times the input as its report
# session does, to 0.1 ps. After repair, each session times the wires that it
# removed by placement estimates, and the fresh extraction of the routed
# output is the reference: both are listed, and their differences do not
# fail the target.
eco-repair-trial-figures:
	@echo "ECO trial: shift repair session on the input against its report session"
	@$(ECO_CHECK) --when "after repair_design" --report $(TRIAL_TIMING)/input_shift.log \
	  --repair $(TRIAL_TIMING)/repair_shift.log || true
	@echo "ECO trial: each mode after its repair against the extracted output"
	@$(ECO_CHECK) --when "after repair" --report $(foreach mode,$(ECO_MODES),$(TRIAL_TIMING)/output_$(mode).log) \
	  --repair $(foreach mode,$(ECO_MODES),$(TRIAL_TIMING)/repair_$(mode).log) || true
	@grep -h -E "^ECO .*(swaps|cells):" $(foreach mode,$(ECO_MODES),$(TRIAL_TIMING)/repair_$(mode).log)
	@for mode in $(ECO_MODES); do \
	  printf "ECO trial %s: %s swapped, %s resized, %s inserted, %s nets\n" $$mode \
	    $$(grep -c "^swapped" $(TRIAL_TIMING)/$$mode.changes) $$(grep -c "^resized" $(TRIAL_TIMING)/$$mode.changes) \
	    $$(grep -c "^inserted" $(TRIAL_TIMING)/$$mode.changes) $$(grep -c "^net" $(TRIAL_TIMING)/$$mode.changes); \
	done
