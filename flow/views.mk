# =============================================================================
# views.mk : hand-off views, their read-back and the sign-off run
# =============================================================================

# =============================================================================
# Views
# =============================================================================
VIEWS        := $(BUILD)/views
VIEW_REPORTS := $(BUILD)/views_report
FINAL        := $(BUILD)/6_final.odb
FINAL_GDS    := $(BUILD)/6_final.gds
FINAL_NET    := $(BUILD)/6_final.v
VIEW_CORNERS := ss tt ff
SPEF         := $(VIEWS)/$(TOP)_ss.spef
VIEW_FILES   := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib) \
                $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

LIBS_TT := $(call kit_libs,RVT LVT SLVT,TT)
export LIBS_TT

.PHONY: views signoff-1.0

views: $(VIEW_FILES)

# ---- layout and netlist -----------------------------------------------------
$(VIEWS)/$(TOP).gds: $(FINAL_GDS) FORCE
	@$(STAGE) view_gds $@ --in $(STAGE_INPUTS) -- cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL) FORCE
	@$(STAGE) view_netlist $@ --in $(FINAL_NET) -- cp $(FINAL_NET) $@

$(VIEWS)/$(TOP).lef: $(FINAL) flow/view_lef.tcl FORCE
	@$(STAGE) view_lef $@ --in $(STAGE_INPUTS) \
	  -- env IN_DB=$< OUT_LEF=$@ $(OPENROAD) -exit flow/view_lef.tcl

# ---- parasitics, one file a corner --------------------------------------------
# The kit's extraction rules hold a single RC model, so the TT and FF files are
# the SS extraction under their own names.
$(SPEF): $(FINAL) flow/view_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	@$(STAGE) view_spef $@ --in $(STAGE_INPUTS) \
	  -- env IN_DB=$< OUT_SPEF=$@ $(OPENROAD) -exit flow/view_spef.tcl

$(VIEWS)/$(TOP)_tt.spef $(VIEWS)/$(TOP)_ff.spef: $(SPEF)
	ln -f $< $@

# ---- constraints, one file a mode -------------------------------------------
# Each session also writes the block's own worst slack by path group, setup at
# SS and hold at FF, which the read-back compares against.
$(VIEWS)/$(TOP)_%.sdc: $(FINAL) $(SPEF) flow/view_sdc.tcl flow/liberty.tcl $(SDC_FILES) $(LIBS_SS) $(LIBS_FF) FORCE
	@mkdir -p $(VIEW_REPORTS)
	@$(STAGE) view_sdc_$* $@ --in $(filter-out %.lib,$(STAGE_INPUTS)) \
	  -- env IN_DB=$< IN_SPEF=$(SPEF) MODE_SDC=constraints/fde_$*.sdc OUT_SDC=$@ \
	  OUT_REPORT=$(VIEW_REPORTS)/$*.timing $(OPENROAD) -exit flow/view_sdc.tcl

# ---- timing models, functional mode, one session a corner --------------------
$(VIEWS)/$(TOP)_%.lib: $(FINAL) $(SPEF) $(VIEWS)/$(TOP)_func.sdc flow/view_lib.tcl flow/liberty.tcl \
                       $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) FORCE
	@$(STAGE) view_lib_$* $@ --in $(filter-out %.lib,$(STAGE_INPUTS)) \
	  -- env IN_DB=$< IN_SPEF=$(SPEF) IN_SDC=$(VIEWS)/$(TOP)_func.sdc VIEW_CORNER=$* OUT_LIB=$@ \
	  $(OPENROAD) -exit flow/view_lib.tcl

# =============================================================================
# Read-back
# =============================================================================
# Every view is read back with the tool that an integrator would use and
# compared with the block's own figures. OpenSTA reads the constraints and the
# timing models, OpenROAD reads the LEF beside the final database.
READBACK       := $(BUILD)/views_check
READBACK_CASES := tests/cases/views
CHECK_VIEWS     = $(PYTHON) scripts/check_views.py --views $(VIEWS) --reports $(VIEW_REPORTS) --out $(READBACK)

.PHONY: views-check views-check-bad $(addprefix views-check-sdc-,$(MODES)) \
        $(addprefix views-check-lib-,$(VIEW_CORNERS)) views-check-lef \
        views-bad-sdc views-bad-lib views-bad-lef

views-check: $(addprefix views-check-sdc-,$(MODES)) $(addprefix views-check-lib-,$(VIEW_CORNERS)) views-check-lef
	@$(CHECK_VIEWS) summary

$(addprefix views-check-sdc-,$(MODES)): views-check-sdc-%: $(LIBS_SS) $(LIBS_FF)
	@$(CHECK_VIEWS) sdc --mode $*

$(addprefix views-check-lib-,$(VIEW_CORNERS)): views-check-lib-%: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	@$(CHECK_VIEWS) lib --corner $*

views-check-lef:
	@$(CHECK_VIEWS) lef --db $(FINAL)

# Each check must reject a view with one fault, for the reason that the fault
# was built with.
views-check-bad: views-bad-sdc views-bad-lib views-bad-lef

views-bad-sdc: $(LIBS_SS) $(LIBS_FF)
	$(PYTHON) scripts/expect_failure.py "FAIL sdc shift ss: unmatched object" -- \
	  $(CHECK_VIEWS) sdc --mode shift --case $(READBACK_CASES)/sdc_renamed.toml
	$(PYTHON) scripts/expect_failure.py "FAIL sdc shift: line 4 refers to a file: source" -- \
	  $(CHECK_VIEWS) sdc --mode shift --case $(READBACK_CASES)/sdc_sourced.toml

views-bad-lib: $(LIBS_FF)
	$(PYTHON) scripts/expect_failure.py "FAIL lib ff adc_valid setup" -- \
	  $(CHECK_VIEWS) lib --corner ff --case $(READBACK_CASES)/lib_setup.toml

views-bad-lef:
	$(PYTHON) scripts/expect_failure.py "FAIL lef pin adc_valid" -- \
	  $(CHECK_VIEWS) lef --db $(FINAL) --case $(READBACK_CASES)/lef_pin_moved.toml

# =============================================================================
# Datasheet
# =============================================================================
# The generated tables of doc/integration.rst are written again from the final
# database, the read-back, the clock figures and a sign-off run's output, which
# must have judged the same database. DATASHEET_RUN names the run.
SIGNOFF_OUT  ?= build/signoff/$(TOP)
VIEW_FIGURES := $(BUILD)/views_figures

.PHONY: datasheet

datasheet:
	@test -n "$(DATASHEET_RUN)" || { echo "datasheet: name the run, as in DATASHEET_RUN=012"; exit 1; }
	@mkdir -p $(VIEW_FIGURES)
	IN_DB=$(FINAL) OUT_JSON=$(VIEW_FIGURES)/database.json $(OPENROAD) -python -exit scripts/view_figures.py \
	  > $(VIEW_FIGURES)/database.log 2>&1 || { tail $(VIEW_FIGURES)/database.log; exit 1; }
	$(PYTHON) scripts/datasheet.py --run $(DATASHEET_RUN) --doc doc/integration.rst --db $(FINAL) \
	  --figures $(VIEW_FIGURES)/database.json --readback $(READBACK) --views $(VIEWS) \
	  --clock-figures $(FIGURES_DIR) --signoff $(SIGNOFF_OUT) --config signoff/$(TOP).toml

# =============================================================================
# Sign-off
# =============================================================================
# Release 1.0: the build to GDS, then the sign-off command beside the views
# and the project's own scripts, which read no file that the command writes. The
# command keeps all but three of the threads. Every step after the GDS runs
# even when one before it fails, and the target fails if any did. The clock
# figures, floorplan check and placement figures read the final database, and
# the scan simulation reads its netlist.
OWN_CHECKS   := clock-figures clock-figures-bad drc-guard-bad fpcheck fpcheck-bad figures scan-case scan-case-bad occ occ-sdf reset-sim
SIGNOFF_LOG  := $(BUILD)/signoff_run.log
SIGNOFF_JOBS := $(shell echo $$(( $(NUM_THREADS) > 6 ? $(NUM_THREADS) - 3 : 3 )))

# signoff/fde.toml names the files of the default build folder.
ifeq ($(BUILD),build/fde)
signoff-1.0: $(BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/fde.toml --record -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG) 2>&1 & pid=$$!; \
	$(MAKE) -k -j3 views NUM_THREADS=1 || status=1; \
	$(MAKE) -k -j3 views-check views-check-bad NUM_THREADS=1 || status=1; \
	$(MAKE) -k -j3 $(OWN_CHECKS) CLOCKED=$(FINAL) CHECKED=$(FINAL) NUM_THREADS=1 || status=1; \
	$(MAKE) -C tests/scan scan-sim DB=$(abspath $(FINAL)) BUILD=$(abspath $(BUILD))/scan || status=1; \
	wait $$pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status
else
signoff-1.0:
	@echo "signoff-1.0: signoff/fde.toml reads build/fde, so BUILD must stay build/fde (not $(BUILD))"; exit 1
endif
