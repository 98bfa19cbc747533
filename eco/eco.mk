# =============================================================================
# eco.mk : release 1.1, the st_sync ECO on the release 1.0 block
# =============================================================================
# The ECO starts from release 1.0's final database, which the stages of the
# flow rebuild unchanged in $(BUILD). Its own stages write $(ECO_DIR), and the
# patched RTL, model and bench live in a copy under $(ECO_DIR)/src.
ECO_NAME   ?= eco1
ECO_DIR    ?= build/$(ECO_NAME)
ECO_BASE   := $(BUILD)/6_final.odb
ECO_GATES  := eco/st_sync/gates.py
ECO_CONFIG := signoff/fde_$(ECO_NAME).toml
ECO_FINAL  := $(ECO_DIR)/6_final.odb

include eco/source.mk

.PHONY: eco eco-synth eco-apply eco-gds release-1.0-check release-1.0-check-bad

eco:       $(ECO_FINAL)
eco-synth: $(ECO_DIR)/1_synth.v
eco-apply: $(ECO_DIR)/1_apply.odb
eco-gds:   $(ECO_DIR)/6_final.gds

# =============================================================================
# Release 1.0 as rebuilt
# =============================================================================
# The ECO is judged against the released block, so the rebuilt database and
# netlists must equal release 1.0's.
RELEASE_SUMS := eco/release_1.0.sha256

release-1.0-check: $(ECO_BASE)
	sha256sum --check --strict $(RELEASE_SUMS)

release-1.0-check-bad:
	$(PYTHON) scripts/expect_failure.py "FAILED" -- sha256sum --check --strict tests/cases/eco/release_wrong.sha256

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================
# The netlist is the ECO's reference for the equivalence check, made by the
# flow's own synthesis script from the patched copy.
$(ECO_DIR)/1_synth.v: $(ECO_RTL_FILES) flow/synth.tcl $(SYNTH_LIBS) FORCE
	@$(STAGE) eco_synth $@ --in $(STAGE_INPUTS) --env SYNTH_DONT_USE SYNTH_PERIOD_PS SYNTH_BOOTH_WIDTH SYNTH_ADDER_MAP \
	  -- env RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth.tcl

# =============================================================================
# Gate-level patch
# =============================================================================
$(ECO_DIR)/1_apply.odb: $(ECO_BASE) flow/eco_apply.py $(ECO_GATES) FORCE
	@$(STAGE) eco_apply $@ --in $(STAGE_INPUTS) \
	  -- env IN_DB=$< OUT_DB=$@ ECO_PATCH=$(ECO_GATES) ECO_REPORT=$(ECO_DIR)/1_apply.json \
	  $(OPENROAD) -python -exit flow/eco_apply.py

# =============================================================================
# Routing check, final database and GDS
# =============================================================================
$(ECO_DIR)/5_check.odb: $(ECO_DIR)/4_timing.odb flow/drc_guard.tcl FORCE
	@$(STAGE) eco_check $@ --in $(STAGE_INPUTS) --env SIGNAL_LAYERS CTS_LAYERS DRC_REPAIR_STEPS \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/drc_guard.tcl

$(ECO_FINAL): $(ECO_DIR)/5_check.odb flow/final.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF) FORCE
	@$(STAGE) eco_final $@ --in $(filter-out %.lib,$(STAGE_INPUTS)) \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/final.tcl

$(ECO_DIR)/6_final.gds: $(ECO_FINAL) flow/gds.py FORCE
	@$(STAGE) eco_gds $@ --in $(STAGE_INPUTS) \
	  -- $(PYTHON_EXE) flow/gds.py $(ECO_DIR)/6_final.def $@ $(TOP)

# =============================================================================
# Own checks on the ECO's final database
# =============================================================================
# The flow's checks, pointed at the ECO's database and writing into its own
# folder. The ECO's stages are taken as built (-o), so that a check never
# starts the flow again.
ECO_KEEP  := -o $(ECO_FINAL) -o $(ECO_DIR)/6_final.gds
ECO_VIEWS := FINAL=$(ECO_FINAL) FINAL_GDS=$(ECO_DIR)/6_final.gds FINAL_NET=$(ECO_DIR)/6_final.v \
             VIEWS=$(ECO_DIR)/views VIEW_REPORTS=$(ECO_DIR)/views_report READBACK=$(ECO_DIR)/views_check

.PHONY: eco-views eco-views-check eco-clock-figures eco-fpcheck eco-figures eco-scan-case eco-scan-sim eco-occ-sdf \
        eco-own-checks signoff

eco-views: $(ECO_FINAL)
	$(MAKE) $(ECO_KEEP) -k -j3 views $(ECO_VIEWS) NUM_THREADS=1

eco-views-check: eco-views
	$(MAKE) $(ECO_KEEP) -k -j3 views-check views-check-bad $(ECO_VIEWS) NUM_THREADS=1

eco-clock-figures: $(ECO_FINAL)
	$(MAKE) $(ECO_KEEP) clock-figures CLOCKED=$(ECO_FINAL) FIGURES_DIR=$(ECO_DIR)/clock_figures

eco-fpcheck: $(ECO_FINAL)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(ECO_FINAL) --start $(BUILD)/3_1_scan.odb

eco-figures: $(ECO_FINAL)
	$(OPENROAD) -python -exit scripts/placement_figures.py $(ECO_FINAL)

eco-scan-case: $(ECO_FINAL)
	$(MAKE) $(ECO_KEEP) scan-case scan-case-bad CHECKED=$(ECO_FINAL) SCAN_CASE_DIR=$(ECO_DIR)/scan_case

eco-scan-sim: $(ECO_FINAL)
	$(MAKE) -C tests/scan scan-sim DB=$(abspath $(ECO_FINAL)) BUILD=$(abspath $(ECO_DIR))/scan \
	  RECORD=$(abspath $(ECO_DIR))/logs/eco_apply.log

eco-occ-sdf: $(ECO_FINAL) $(LIBS_SS) $(LIBS_FF)
	$(MAKE) -C tests/occ_sdf occ-sdf DB=$(abspath $(ECO_FINAL)) BUILD=$(abspath $(ECO_DIR))/occ_sdf \
	  LIBS_SS="$(abspath $(LIBS_SS))" LIBS_FF="$(abspath $(LIBS_FF))" MACRO_LIBS="$(MACRO_LIBS)"

ECO_OWN_CHECKS := release-1.0-check release-1.0-check-bad eco-clock-figures clock-figures-bad drc-guard-bad \
                  eco-fpcheck fpcheck-bad eco-figures eco-scan-case eco-occ-sdf occ eco-reset-sim eco-scan-sim

eco-own-checks:
	$(MAKE) $(ECO_KEEP) -k -j3 $(ECO_OWN_CHECKS) NUM_THREADS=1

# =============================================================================
# Sign-off of release 1.1
# =============================================================================
# Release 1.0 rebuilt, the ECO on it, then the sign-off command on the ECO's
# configuration beside its views and the own checks. Every step after the GDS
# runs even when one before it fails, and the target fails if any did.
ECO_SIGNOFF_LOG := $(ECO_DIR)/signoff_run.log

ifeq ($(BUILD),build/fde)
signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v eco-src
	@status=0; \
	signoff run $(ECO_CONFIG) --record -j $(SIGNOFF_JOBS) > $(ECO_SIGNOFF_LOG) 2>&1 & pid=$$!; \
	$(MAKE) eco-views-check || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	wait $$pid || status=1; \
	cat $(ECO_SIGNOFF_LOG); \
	exit $$status
else
signoff:
	@echo "signoff: $(ECO_CONFIG) reads build/fde and $(ECO_DIR), so BUILD must stay build/fde (not $(BUILD))"; exit 1
endif
