# =============================================================================
# eco_timing.mk : timing ECO sessions on extracted parasitics
# =============================================================================

# =============================================================================
# Settings
# =============================================================================
# The margins are those of the routed timing ECO (flow/backend.mk).
ECO_TIMING_ENV = ECO_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
                 ECO_PORT_HOLD_MARGIN=$(ROUTED_PORT_MARGIN) ECO_SLEW_MARGIN=$(ROUTED_SLEW_MARGIN)
ECO_TIMING     = env $(ECO_TIMING_ENV) $(OPENROAD) -exit flow/eco_timing.tcl
ECO_TIMING_IN  := flow/eco_timing.tcl flow/liberty.tcl $(SDC_FILES) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)

# =============================================================================
# Sessions
# =============================================================================
# $(1): working folder, $(2): database, $(3): name of its SPEF and figures.
# An extraction is skipped when its SPEF is there.
eco_timing_extract = [ -f $(1)/$(3).spef ] || \
  env ECO_STEP=extract IN_DB=$(2) ECO_SPEF=$(1)/$(3).spef $(ECO_TIMING) > $(1)/$(3)_extract.log 2>&1;

# One session a mode, side by side, each with ECO_REPORT_THREADS threads
ECO_REPORT_THREADS ?= 1
eco_timing_reports = status=0; pids=; \
  for mode in $(ECO_MODES); do \
    env NUM_THREADS=$(ECO_REPORT_THREADS) ECO_STEP=report ECO_MODE=$$mode ECO_WHEN=$(3) IN_DB=$(2) ECO_SPEF=$(1)/$(3).spef \
      $(ECO_TIMING) > $(1)/$(3)_$$mode.log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  grep -h -E "^ECO|ERROR|Error" $(foreach mode,$(ECO_MODES),$(1)/$(3)_$(mode).log); \
  [ $$status -eq 0 ];

# The ECO stage that uses these sessions is eco/eco.mk's eco_timing_stage.

# =============================================================================
# Parasitics check
# =============================================================================
# A repair session must time on the extraction. Its figures after
# repair_design must equal a report session's to 0.1 ps in every mode and at
# every corner, on the release block (final) and on the release block with
# the wires of a few nets removed (unwired), as a repair session leaves them.
# The repair sessions of the three modes read the same input, so they run
# side by side.
ECO_CHECK_DIR   ?= $(BUILD)/eco_timing_check
ECO_CHECK_DB    ?= $(BUILD)/6_final.odb
ECO_CHECK_CASES := final unwired
ECO_CHECK        = $(PYTHON) scripts/eco_timing_check.py

.PHONY: eco-timing-check eco-timing-check-bad
.PRECIOUS: $(ECO_CHECK_DIR)/%/in.odb $(ECO_CHECK_DIR)/%/input.figures $(ECO_CHECK_DIR)/%/repair.figures

$(ECO_CHECK_DIR)/final/in.odb: $(ECO_CHECK_DB)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_CHECK_DIR)/unwired/in.odb: $(ECO_CHECK_DB) tests/cases/eco_timing/make_unwired.tcl \
                                 tests/cases/eco_timing/unwired_nets.txt
	@mkdir -p $(@D)
	env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit tests/cases/eco_timing/make_unwired.tcl > $(@D)/case.log 2>&1

$(ECO_CHECK_DIR)/%/input.figures: $(ECO_CHECK_DIR)/%/in.odb $(ECO_TIMING_IN)
	@rm -f $(@D)/input.spef
	@export NUM_THREADS=1; $(call eco_timing_extract,$(@D),$<,input) \
	 $(call eco_timing_reports,$(@D),$<,input) \
	 grep -h "^ECO" $(@D)/input_*.log > $@

$(ECO_CHECK_DIR)/%/repair.figures: $(ECO_CHECK_DIR)/%/input.figures
	@status=0; pids=; \
	for mode in $(ECO_MODES); do \
	  env NUM_THREADS=1 ECO_STEP=repair ECO_MODE=$$mode IN_DB=$(@D)/in.odb ECO_SPEF=$(@D)/input.spef \
	    OUT_DB=$(@D)/$$mode.odb ECO_CHANGES=$(@D)/$$mode.changes \
	    $(ECO_TIMING) > $(@D)/repair_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^ECO|ERROR|Error" $(foreach mode,$(ECO_MODES),$(@D)/repair_$(mode).log); \
	[ $$status -eq 0 ] && grep -h "^ECO" $(@D)/repair_*.log > $@

eco-timing-check: $(foreach case,$(ECO_CHECK_CASES),$(ECO_CHECK_DIR)/$(case)/repair.figures)
	@status=0; for case in $(ECO_CHECK_CASES); do \
	  echo "ECO check, $$case"; \
	  $(ECO_CHECK) --when "after repair_design" \
	    --report $(foreach mode,$(ECO_MODES),$(ECO_CHECK_DIR)/$$case/input_$(mode).log) \
	    --repair $(foreach mode,$(ECO_MODES),$(ECO_CHECK_DIR)/$$case/repair_$(mode).log) || status=1; \
	done; [ $$status -eq 0 ]

# The same comparison on the frozen script's own sessions in func, which
# estimate the parasitics before they read the SPEF. It must fail on the
# unwired case. With no cell swapped, the repair session's figures after swaps
# are those after repair_design.
ECO_CHECK_BAD := $(ECO_CHECK_DIR)/unwired
ECO_FROZEN     = env NUM_THREADS=1 ECO_PARASITICS=extracted ECO_MODE=func IN_DB=$(ECO_CHECK_BAD)/in.odb \
                   ECO_SPEF=$(ECO_CHECK_BAD)/input.spef $(ECO_TIMING_ENV) $(OPENROAD) -exit flow/eco.tcl

eco-timing-check-bad: $(ECO_CHECK_BAD)/input.figures
	env ECO_STEP=report ECO_WHEN=input $(ECO_FROZEN) > $(ECO_CHECK_BAD)/frozen_report_func.log 2>&1
	env ECO_STEP=repair OUT_DB=$(ECO_CHECK_BAD)/func_frozen.odb $(ECO_FROZEN) > $(ECO_CHECK_BAD)/frozen_repair_func.log 2>&1
	grep -q "ECO func swaps: 0 faster for setup, 0 slower for hold" $(ECO_CHECK_BAD)/frozen_repair_func.log
	$(PYTHON) scripts/expect_failure.py "FAIL func" -- \
	  $(ECO_CHECK) --when "after swaps" \
	  --report $(ECO_CHECK_BAD)/frozen_report_func.log --repair $(ECO_CHECK_BAD)/frozen_repair_func.log
