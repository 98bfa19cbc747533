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
include flow/eco_timing.mk

.PHONY: eco eco-synth eco-apply eco-gds release-1.0-check release-1.0-check-bad release-1.1-check release-1.1-check-bad pin-def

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
# Release 1.1 as rebuilt
# =============================================================================
# Release 1.2 keeps release 1.1's outline and pins, and release 1.1 must
# rebuild as it was signed off.
RELEASE_1_1_SUMS := eco/release_1.1.sha256

release-1.1-check: $(ECO_FINAL)
	sha256sum --check --strict $(RELEASE_1_1_SUMS)

# The bad sums differ only in 6_final.v, so they need the ECO's outputs: with
# them missing the warning below is not printed and the target fails.
release-1.1-check-bad:
	$(PYTHON) scripts/expect_failure.py "build/eco1/6_final.v: FAILED" "WARNING: 1 computed checksum did NOT match" -- \
	  sha256sum --check --strict tests/cases/eco/release_1.1_wrong.sha256

# Release 1.2's frozen pins, rows and SRAMs, from release 1.1's final database
pin-def: $(ECO_FINAL)
	$(OPENROAD) -python -exit scripts/pin_def.py $(ECO_FINAL) signoff/fde_r12_pins.def --release 1.1 --threads 1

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
# The scan stage's record of the chain lengths, which the patch extends
ECO_CHAINS := $(BUILD)/logs/3_3_chains.log

$(ECO_DIR)/1_apply.odb: $(ECO_BASE) $(ECO_CHAINS) flow/eco_apply.py $(ECO_GATES) FORCE
	@$(STAGE) eco_apply $@ --in $(STAGE_INPUTS) \
	  -- env IN_DB=$< OUT_DB=$@ ECO_PATCH=$(ECO_GATES) ECO_REPORT=$(ECO_DIR)/1_apply.json \
	  ECO_CHAIN_RECORD=$(ECO_CHAINS) $(OPENROAD) -python -exit flow/eco_apply.py

# =============================================================================
# Routing
# =============================================================================
# The touched nets are routed in a window, with every other net held, in
# passes until no routed corner stands closer than the deck's 20 nm to another
# and the router leaves no marker (flow/eco_route.sh). The touched set comes
# from a comparison of pins with release 1.0, so the same commands serve
# after a timing repair.
export ECO_ROUTE_STEPS   := 8
export ECO_CORNER_PASSES := 6
ECO_REPORT_THREADS       := 4

ECO_ROUTE_FILES := flow/eco_route.sh flow/eco_window.py flow/eco_route.tcl flow/eco_splice.py flow/eco_corners.py \
                   flow/eco_corner_check.py scripts/compare_routes.py
eco_route = env IN_DB=$(1) REF_DB=$(ECO_BASE) OUT_DB=$(2) ECO_ROUTE_DIR=$(3) OPENROAD=$(OPENROAD) sh flow/eco_route.sh
# The router's checker on the union of the route's windows. It routes
# nothing: a marker away from the checker's tile edges fails it.
eco_check = (env IN_DB=$(1) ECO_CHECK_BOX=$(3) ECO_CHECK_REPORT=$(2:.odb=.drc) $(OPENROAD) -python -exit flow/eco_check.py && \
             cp $(1) $(2))

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_apply.odb $(ECO_BASE) $(ECO_ROUTE_FILES) FORCE
	@$(STAGE) eco_route $@ --in $(STAGE_INPUTS) --env SIGNAL_LAYERS CTS_LAYERS ROUTE_ADJUSTMENT FILL_CELLS \
	  ECO_ROUTE_STEPS ECO_CORNER_PASSES \
	  -- $(call eco_route,$<,$@,$(ECO_DIR)/route)

$(ECO_DIR)/3_check.odb: $(ECO_DIR)/2_route.odb $(ECO_DIR)/route/windows.txt flow/eco_check.py FORCE
	@$(STAGE) eco_check $@ --in $(STAGE_INPUTS) --env SIGNAL_LAYERS CTS_LAYERS \
	  -- sh -c '$(call eco_check,$<,$@,$(ECO_DIR)/route/windows.txt)'

# The check's repair writes every net of the block back, and drops the taper
# flag of the via segments of the nets with a non-default rule. Every net
# whose shapes it left as they were takes its wire from before the check.
eco_restore = env IN_DB=$(1) BEFORE_DB=$(2) OUT_DB=$(3) $(OPENROAD) -python -exit flow/eco_restore.py

$(ECO_DIR)/3_restore.odb: $(ECO_DIR)/3_check.odb $(ECO_DIR)/2_route.odb flow/eco_restore.py FORCE
	@$(STAGE) eco_restore $@ --in $(STAGE_INPUTS) \
	  -- $(call eco_restore,$<,$(ECO_DIR)/2_route.odb,$@)

# The check's router also moves untouched neighbours of the nets that it
# routes again. Each untouched net whose wires differ from release 1.0 takes
# its release wires back wherever the router's checker then finds no new
# marker, so only the nets that had to move stay moved.
eco_settle = env IN_DB=$(1) REF_DB=$(ECO_BASE) ECO_TOUCHED=$(2) OUT_DB=$(3) OPENROAD=$(OPENROAD) sh flow/eco_settle.sh
ECO_SETTLE_FILES := flow/eco_settle.sh flow/eco_settle.py

$(ECO_DIR)/3_settle.odb: $(ECO_DIR)/3_restore.odb $(ECO_BASE) $(ECO_DIR)/route/routed.txt $(ECO_SETTLE_FILES) flow/eco_corners.py FORCE
	@$(STAGE) eco_settle $@ --in $(STAGE_INPUTS) --env SIGNAL_LAYERS CTS_LAYERS \
	  -- $(call eco_settle,$<,$(ECO_DIR)/route/routed.txt,$@)

$(ECO_DIR)/route/pass1/nets.txt $(ECO_DIR)/route/routed.txt $(ECO_DIR)/route/windows.txt: $(ECO_DIR)/2_route.odb ;

# =============================================================================
# Timing
# =============================================================================
# Every mode at SS, TT and FF on a fresh extraction, with the margins of
# release 1.0's timing ECO. Where a mode misses them, the modes are repaired
# one after the other, and the changed nets are routed and checked again as
# above. The figures of the output are always taken again.
define eco_timing_stage
set -e; rm -rf $(1); mkdir -p $(1); \
$(call eco_timing_extract,$(1),$(2),input) \
$(call eco_timing_reports,$(1),$(2),input) \
if ! grep -q "needs repair" $(1)/input_*.log; then \
  echo "ECO every mode meets its margins, so the input is kept"; cp $(2) $(3); exit 0; \
fi; \
db=$(2); name=input; \
for mode in $(ECO_MODES); do \
  $(call eco_timing_extract,$(1),$$db,$${name}) \
  env ECO_STEP=repair ECO_MODE=$$mode IN_DB=$$db OUT_DB=$(1)/$$mode.odb ECO_SPEF=$(1)/$$name.spef \
    ECO_CHANGES=$(1)/$$mode.changes $(ECO_TIMING) > $(1)/repair_$$mode.log 2>&1; \
  grep -h -E "^ECO|ERROR|Error" $(1)/repair_$$mode.log; \
  db=$(1)/$$mode.odb; name=$$mode; \
done; \
$(call eco_route,$$db,$(1)/routed.odb,$(1)/route); \
$(call eco_check,$(1)/routed.odb,$(1)/checked.odb,$(1)/route/windows.txt); \
$(call eco_restore,$(1)/checked.odb,$(1)/routed.odb,$(1)/restored.odb); \
$(call eco_settle,$(1)/restored.odb,$(1)/route/routed.txt,$(3)); \
$(call eco_timing_extract,$(1),$(3),output) \
$(call eco_timing_reports,$(1),$(3),output) \
! grep -q "needs repair" $(1)/output_*.log
endef

$(ECO_DIR)/4_timing.odb: $(ECO_DIR)/3_settle.odb $(ECO_BASE) $(ECO_TIMING_IN) $(ECO_ROUTE_FILES) flow/eco_check.py \
                          flow/eco_restore.py $(ECO_SETTLE_FILES) FORCE
	@$(STAGE) eco_timing $@ --in $(filter-out %.lib,$(STAGE_INPUTS)) --env DONT_USE REPAIR_PASSES REPAIR_TNS \
	  REPAIR_ITERATIONS SIGNAL_LAYERS CTS_LAYERS ROUTE_ADJUSTMENT FILL_CELLS ECO_MODES ECO_ROUTE_STEPS \
	  ECO_CORNER_PASSES \
	  -- sh -c '$(call eco_timing_stage,$(ECO_DIR)/timing,$<,$@)'

# =============================================================================
# Final database and GDS
# =============================================================================
$(ECO_FINAL): $(ECO_DIR)/4_timing.odb flow/final.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF) FORCE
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

.PHONY: eco-compare eco-compare-bad eco-compare-case eco-corners-bad eco-corner-deck eco-corner-deck-bad eco-picture eco-views eco-views-check eco-clock-figures eco-fpcheck eco-figures \
        eco-scan-case eco-scan-sim eco-occ-sdf eco-own-checks signoff-1.1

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

# Nets whose wires differ from release 1.0, the touched ones apart from the
# others, and no net unrouted or open
eco-compare: $(ECO_FINAL)
	$(OPENROAD) -python -exit scripts/compare_routes.py $(ECO_BASE) $(ECO_FINAL) --touched $(ECO_DIR)/route/pass1/nets.txt \
	  --max-rerouted 80

# The bad case is a small routed block twice. In the second, net patched has
# its M2 patch on the other side of its via, as u_ring.frame_addr[6]_reg_D had
# in run 015, and net tapered has lost the taper flag of its via paths. The
# frozen check counts the first as re-routed and not the second, so the
# comparison must count exactly one.
ECO_COMPARE_CASE := tests/cases/eco
ECO_COMPARE_BAD  := $(ECO_DIR)/compare_bad

eco-compare-bad:
	@mkdir -p $(ECO_COMPARE_BAD)
	for side in before after; do \
	  env IN_DEF=$(ECO_COMPARE_CASE)/compare_$$side.def OUT_DB=$(ECO_COMPARE_BAD)/$$side.odb \
	    $(OPENROAD) -exit $(ECO_COMPARE_CASE)/load_compare_case.tcl > $(ECO_COMPARE_BAD)/load_$$side.log 2>&1 \
	    || { tail $(ECO_COMPARE_BAD)/load_$$side.log; exit 1; }; \
	done
	$(PYTHON) scripts/expect_failure.py "COMPARE moved patched" "nets re-routed: 1, more than 0" -- \
	  $(OPENROAD) -python -exit scripts/compare_routes.py $(ECO_COMPARE_BAD)/before.odb \
	    $(ECO_COMPARE_BAD)/after.odb --max-rerouted 0

# Corner spacing check on two toy blocks: one with five corner pairs inside
# the rule, one with pairs at it and cases that do not count
eco-corners-bad:
	OPENROAD=$(OPENROAD) sh tests/cases/eco/corner_case.sh $(ECO_DIR)/corner_case

# The deck's corner rules (M2.S.6, M3.S.6) over the union of the route's
# windows, where sign-off's DRC judges only a sample of windows, and on two
# toy blocks generated here
ECO_DECK      = $(PYTHON_EXE) scripts/corner_deck.py
ECO_DECK_CASE := $(ECO_DIR)/corner_deck

eco-corner-deck: $(ECO_DIR)/6_final.gds
	$(ECO_DECK) $< --top $(TOP) --box $(ECO_DIR)/route/windows.txt --report $(ECO_DIR)/corner_deck.txt

eco-corner-deck-bad:
	@mkdir -p $(ECO_DECK_CASE)
	$(PYTHON_EXE) tests/cases/eco/make_corner_gds.py $(ECO_DECK_CASE)
	$(ECO_DECK) $(ECO_DECK_CASE)/corner_good.gds --top corner_case --box "0 0 4000 2000" --report $(ECO_DECK_CASE)/good.txt
	$(PYTHON) scripts/expect_failure.py "CORNER-DECK FAIL 2 markers" -- \
	  $(ECO_DECK) $(ECO_DECK_CASE)/corner_bad.gds --top corner_case --box "0 0 4000 2000" --report $(ECO_DECK_CASE)/bad.txt

# Picture of the route's windows: held wires grey, touched nets red, the
# untouched nets that the route stage moved blue, new cells black
eco-picture: $(ECO_FINAL)
	$(OPENROAD) -python -exit scripts/eco_shapes.py $(ECO_FINAL) $(ECO_DIR)/route/pass1/nets.txt \
	  $(ECO_DIR)/route/routed.txt $(ECO_DIR)/route/windows.txt $(ECO_DIR)/window_shapes.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_DIR)/window_shapes.txt $(ECO_DIR)/window.png 2400

# The two DEFs are regenerated from the kit's LEFs.
eco-compare-case:
	$(OPENROAD) -python -exit $(ECO_COMPARE_CASE)/make_compare_case.py

ECO_OWN_CHECKS := eco-compare eco-compare-bad eco-corners-bad eco-corner-deck eco-corner-deck-bad release-1.0-check release-1.0-check-bad release-1.1-check release-1.1-check-bad eco-clock-figures clock-figures-bad drc-guard-bad \
                  eco-fpcheck fpcheck-bad eco-figures eco-scan-case eco-occ-sdf occ eco-reset-sim eco-scan-sim

eco-own-checks:
	$(MAKE) $(ECO_KEEP) -k -j3 $(ECO_OWN_CHECKS) NUM_THREADS=1

# =============================================================================
# Sign-off of release 1.1
# =============================================================================
# Release 1.0 rebuilt, the ECO on it, then the sign-off command on the ECO's
# configuration beside its views and the own checks. Every step after the GDS
# runs even when one before it fails, and the target fails if any did.
# The sign-off run holds the release bars (--release: nothing may be open, and
# the figures must lie within 2 % of runs/signoff.csv). After a change that
# moves the figures, ECO_SIGNOFF_MODE=--record writes them again.
ECO_SIGNOFF_LOG  := $(ECO_DIR)/signoff_run.log
ECO_SIGNOFF_MODE ?= --release

ifeq ($(BUILD),build/fde)
signoff-1.1: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v eco-src
	@status=0; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_MODE) -j $(SIGNOFF_JOBS) > $(ECO_SIGNOFF_LOG) 2>&1 & pid=$$!; \
	$(MAKE) eco-views-check || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	wait $$pid || status=1; \
	cat $(ECO_SIGNOFF_LOG); \
	exit $$status
else
signoff-1.1:
	@echo "signoff-1.1: $(ECO_CONFIG) reads build/fde and $(ECO_DIR), so BUILD must stay build/fde (not $(BUILD))"; exit 1
endif
