# =============================================================================
# Makefile : fde implementation flow and checks
# =============================================================================
SHELL := /bin/bash

TOP          := fde
BUILD        ?= build/fde
NUM_THREADS  ?= 8
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
STAGE        := $(PYTHON) flow/stage.py

# Every stage is handed to flow/stage.py, which runs it again only when the
# content of its inputs or settings has changed. Dates decide nothing.
STAGE_INPUTS  = $(filter-out FORCE,$^)
.PHONY: FORCE
FORCE:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB      := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF      := $(PLATFORM_DIR)/lef

export TOP NUM_THREADS PLATFORM_DIR

# Release 1.2 places and routes release 1.1's function anew, with spare
# cells, in a build folder of its own. Release 1.3 does the same with the
# search and packet end mends on top. Their settings hold only where RELEASE
# is 1.2 or 1.3, so that releases 1.0 and 1.1 rebuild as they were.
RELEASE ?= 1.1
SPARE_RELEASES := 1.2 1.3
ST_SYNC_PATCHES := $(addprefix eco/st_sync/,rtl.patch model.patch bench.patch unit.patch)
ifeq ($(RELEASE),1.2)
BUILD   := build/r12
ECO_DIR := $(BUILD)
include eco/source.mk
RTL_FILES := $(ECO_RTL_FILES)
endif
ifeq ($(RELEASE),1.3)
BUILD       := build/r13
ECO_DIR     := $(BUILD)
ECO_NAME    := r13
ECO_CONFIG  := signoff/fde_r13.toml
ECO_PATCHES := $(ST_SYNC_PATCHES) $(addprefix eco/search_end/,rtl.patch model.patch bench.patch)
include eco/source.mk
RTL_FILES := $(ECO_RTL_FILES)
endif

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
export RTL_FILES

# =============================================================================
# Libraries
# =============================================================================
# kit_libs VTS,CORNER: the standard cell Liberty files, unpacked under build/
kit_groups = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
             SEQ_$(1)_$(2)_nldm_220123 SIMPLE_$(1)_$(2)_nldm_211120
kit_libs   = $(foreach vt,$(1),$(foreach group,$(call kit_groups,$(vt),$(2)),$(BUILD)/lib/asap7sc7p5t_$(group).lib))

SRAMS      := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS := $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib)
LEF_FILES  := $(KIT_LEF)/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach sram,$(SRAMS),$(KIT_LEF)/$(sram).lef)
LIBS_SS    := $(call kit_libs,RVT LVT SLVT,SS)
LIBS_TT    := $(call kit_libs,RVT LVT SLVT,TT)
LIBS_FF    := $(call kit_libs,RVT LVT SLVT,FF)

export MACRO_LIBS LEF_FILES LIBS_SS LIBS_TT LIBS_FF

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIB)/$*.lib.gz ]; then gunzip -c $(KIT_LIB)/$*.lib.gz > $@; else cp $(KIT_LIB)/$*.lib $@; fi

# =============================================================================
# Settings by stage
# =============================================================================
# ---- synthesis --------------------------------------------------------------
# RVT comes first, so flops, ties and buffers are RVT. SLVT is left to repair.
export SYNTH_NETLIST   := $(BUILD)/1_synth.v
export SYNTH_LIBS      := $(call kit_libs,RVT LVT,SS)
export SYNTH_FLOP_LIB  := $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
export SYNTH_PERIOD_PS := 889
export SYNTH_BOOTH_WIDTH ?= 8
export SYNTH_ADDER_MAP ?= han-carlson
export SYNTH_DONT_USE  := DFFHQx4_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export SYNTH_TIEHI     := TIEHIx1_ASAP7_75t_R H
export SYNTH_TIELO     := TIELOx1_ASAP7_75t_R L
export SYNTH_BUFFER    := BUFx2_ASAP7_75t_R A Y

# ---- floorplan --------------------------------------------------------------
export FP_UTILIZATION  := 0.54
export FP_ASPECT       := 5
# The outline is frozen with the RTL (doc/plan.rst, section 7.2).
export FP_CORE_WIDTH   := 468.774
export FP_CORE_ROWS    := 346
export FP_CORE_MARGIN  := 2.16
export FP_PIN_CHANNEL  := 6.0
export FP_MACRO_HALO   := 1.08
export FP_SCAN_FLOP    := SDFHx1_ASAP7_75t_R
export PLACE_SITE      := asap7sc7p5t

# ---- pins -------------------------------------------------------------------
export PIN_HOR_LAYER        := M4
export PIN_VER_LAYER        := M5
export PIN_NORTH_SPAN       := 40
export PIN_MIN_DISTANCE     := 0.4
export PIN_CORNER_AVOIDANCE := 2

# ---- taps and power grid ----------------------------------------------------
export TAP_CELL        := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE    := 25

# ---- scan -------------------------------------------------------------------
export SCAN_CHAINS     := 16
export SCAN_EXCLUDE    := *occ_* *sync_meta*
export SCAN_DOMAINS    := clk_core clk_adc clk_ring
export SCAN_LOCKUP     := DLLx1_ASAP7_75t_R
export SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R
export SCAN_BAND       := 4
export SCAN_EN_BUFFER  := BUFx4_ASAP7_75t_R
export SCAN_EN_FANOUT  := 24

# ---- spares (releases 1.2, 1.3) -------------------------------------------------
# Groups on a diamond grid SPARE_PITCH um apart, closed until every place on
# the rows lies within SPARE_REACH um, less SPARE_MARGIN_NM, of each type. The
# spare stage moves the clock roots to their registers, and the tree stage
# leaves them there (CTS_ROOTS_PLACED).
ifneq ($(filter $(RELEASE),$(SPARE_RELEASES)),)
export SPARE_REACH     := 20
export SPARE_PITCH     := 14
export SPARE_MARGIN_NM := 1000
export SPARE_TIE       := TIELOx1_ASAP7_75t_R L
export SPARE_FLOP      := SDFHx1_ASAP7_75t_R
export SPARE_FREE_FLOP := DFFHQNx1_ASAP7_75t_R
export CTS_ROOTS_PLACED := 1
export SPARE_CELLS     := inv_a:INVx2_ASAP7_75t_L inv_b:INVx2_ASAP7_75t_L buf:BUFx4_ASAP7_75t_L \
                          nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L aoi21:AOI21x1_ASAP7_75t_L \
                          oai21:OAI21x1_ASAP7_75t_L xor2:XOR2x2_ASAP7_75t_L ao22:AO22x1_ASAP7_75t_L
export SCAN_SPARES     := spare_*
CHAINS_IN := $(BUILD)/3_2_spares.odb
else
CHAINS_IN := $(BUILD)/3_2_global.odb
endif

# ---- placement and repair ---------------------------------------------------
export FLOW_SDC        := constraints/fde_flow.sdc
export DONT_USE        := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*
export SLVT_CELLS      := *_ASAP7_75t_SL
export PLACE_DENSITY   := 0.62
export PLACE_PAD       := 0
export SETUP_MARGIN    := 0
export HOLD_MARGIN     := 5
# Setup repair stops after 100 passes and works on the worst fifth of the
# failing endpoints. Each of its two calls stops after 200 iterations, which
# take about 5 s each at full size. Hold is repaired after the clock tree,
# where the clocks are propagated.
export REPAIR_PASSES     := 100
export REPAIR_TNS        := 20
export REPAIR_ITERATIONS := 200
export SIGNAL_LAYERS   := M2-M7
export CLOCK_LAYERS    := M4-M7

# ---- checks -----------------------------------------------------------------
MODES      := func shift capture
MODE_SDCS  := $(foreach mode,$(MODES),constraints/fde_$(mode).sdc)
SDC_FILES  := $(wildcard constraints/*.sdc)
# The flow's own constraints and the files that they source. The stages up to
# global routing read no others, so a mode's file can change without them.
FLOW_SDC_FILES := $(addprefix constraints/fde_,flow.sdc clocks.sdc derates.sdc ports.sdc crossings.sdc)
PLACED     := $(BUILD)/3_place.odb
CHECKED    ?= $(BUILD)/3_ci.odb

export CHECK_BOUNDED_PORTS := core_rst_n adc_rst_n ring_rst_n scan_out*

# =============================================================================
# Stages
# =============================================================================
.PHONY: synth floorplan place check-flow ci-flow early fpcheck fpcheck-bad figures scan-case scan-case-bad ci clean-flow

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_power.odb
place:     $(PLACED)

$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS) FORCE
	@$(STAGE) 1_synth $@ --in $(STAGE_INPUTS) --env SYNTH_DONT_USE SYNTH_PERIOD_PS SYNTH_BOOTH_WIDTH SYNTH_ADDER_MAP -- $(YOSYS) -c flow/synth.tcl

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.py FORCE
	@$(STAGE) 2_1_floorplan $@ --in $(STAGE_INPUTS) --env FP_UTILIZATION FP_ASPECT FP_CORE_WIDTH FP_CORE_ROWS FP_CORE_MARGIN FP_PIN_CHANNEL FP_MACRO_HALO \
	  -- env OUT_DB=$@ $(OPENROAD) -python -exit flow/floorplan.py

$(BUILD)/2_2_pins.odb: $(BUILD)/2_1_floorplan.odb flow/pins.tcl FORCE
	@$(STAGE) 2_2_pins $@ --in $(STAGE_INPUTS) --env PIN_NORTH_SPAN PIN_MIN_DISTANCE PIN_CORNER_AVOIDANCE \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/pins.tcl

$(BUILD)/2_3_power.odb: $(BUILD)/2_2_pins.odb flow/power.tcl FORCE
	@$(STAGE) 2_3_power $@ --in $(STAGE_INPUTS) --env TAP_CELL TAP_DISTANCE \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/power.tcl

$(BUILD)/3_1_scan.odb: $(BUILD)/2_3_power.odb flow/scan.py FORCE
	@$(STAGE) 3_1_scan $@ --in $(STAGE_INPUTS) --env SCAN_EXCLUDE SCAN_DOMAINS \
	  -- env IN_DB=$< OUT_DB=$@ SCAN_STEP=replace $(OPENROAD) -python -exit flow/scan.py

$(BUILD)/3_2_global.odb: $(BUILD)/3_1_scan.odb flow/place.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF) FORCE
	@$(STAGE) 3_2_global $@ --in $(filter-out %.lib,$(STAGE_INPUTS)) --env PLACE_DENSITY PLACE_PAD DONT_USE \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/place.tcl

# The stage ends with the spare figures on its legalized database, and fails
# with them, so that a build stops where a register is out of reach.
$(BUILD)/3_2_spares.odb: $(BUILD)/3_2_global.odb flow/spares.py scripts/spare_figures.py FORCE
	@$(STAGE) 3_2_spares $@ --in $(STAGE_INPUTS) --env SPARE_REACH SPARE_PITCH SPARE_MARGIN_NM SPARE_TIE SPARE_FLOP SPARE_FREE_FLOP SPARE_CELLS \
	  -- sh -c 'env IN_DB=$< OUT_DB=$@.new $(OPENROAD) -python -exit flow/spares.py && \
	    $(OPENROAD) -python -exit scripts/spare_figures.py $@.new --before-chains --json $(BUILD)/spares_placed.json && \
	    mv $@.new $@'

$(BUILD)/3_3_chains.odb: $(CHAINS_IN) flow/scan.py FORCE
	@$(STAGE) 3_3_chains $@ --in $(STAGE_INPUTS) --env SCAN_CHAINS SCAN_DOMAINS SCAN_LOCKUP SCAN_OUT_BUFFER SCAN_BAND SCAN_EN_BUFFER SCAN_EN_FANOUT \
	  SCAN_SPARES \
	  -- env IN_DB=$< OUT_DB=$@ SCAN_STEP=stitch $(OPENROAD) -python -exit flow/scan.py

$(BUILD)/3_4_drv.odb: $(BUILD)/3_3_chains.odb flow/drv.tcl flow/load.tcl $(FLOW_SDC_FILES) FORCE
	@$(STAGE) 3_4_drv $@ --in $(STAGE_INPUTS) --env DONT_USE SLVT_CELLS SYNTH_TIEHI SYNTH_TIELO \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/drv.tcl

$(BUILD)/3_5_repair.odb: $(BUILD)/3_4_drv.odb flow/repair.tcl flow/load.tcl $(FLOW_SDC_FILES) FORCE
	@$(STAGE) 3_5_repair $@ --in $(STAGE_INPUTS) --env DONT_USE SLVT_CELLS SETUP_MARGIN REPAIR_PASSES REPAIR_TNS REPAIR_ITERATIONS \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/repair.tcl

$(PLACED): $(BUILD)/3_5_repair.odb flow/detail.tcl flow/load.tcl $(FLOW_SDC_FILES) FORCE
	@$(STAGE) 3_place $@ --in $(STAGE_INPUTS) --env DONT_USE \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/detail.tcl

# CI legalizes the chained global placement without timing repair, which keeps
# it within its time. Every check it runs is independent of repair.
$(BUILD)/3_ci.odb: $(BUILD)/3_3_chains.odb flow/detail.tcl flow/load.tcl $(FLOW_SDC_FILES) FORCE
	@$(STAGE) 3_ci $@ --in $(STAGE_INPUTS) --env DONT_USE \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/detail.tcl

# =============================================================================
# Checks
# =============================================================================
# The placed block is read with each mode's constraints and with the flow's.
check-flow: $(foreach mode,$(MODES) flow,$(BUILD)/checks/$(mode).ok)

$(BUILD)/checks/%.ok: $(CHECKED) flow/check.tcl $(SDC_FILES)
	@$(STAGE) check_$* $@ --in $(STAGE_INPUTS) \
	  -- env IN_DB=$(CHECKED) CHECK_SDC=constraints/fde_$*.sdc CHECK_OK=$@ $(OPENROAD) -exit flow/check.tcl

# The spare releases' starting utilization counts their spares.
FPCHECK_START := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),$(BUILD)/3_2_spares.odb,$(BUILD)/3_1_scan.odb)

fpcheck: $(CHECKED)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --placed $(CHECKED) --start $(FPCHECK_START)

# The bad case must be rejected, and for the reasons that it was built with.
BAD_CASE := tests/cases/fpcheck/bad.def

fpcheck-bad:
	$(PYTHON) scripts/expect_failure.py "is turned" "not flush on the south edge" "SRAM order" \
	  "expected east" "complete chains" -- \
	  $(OPENROAD) -python -exit scripts/check_floorplan.py --def $(BAD_CASE)
	$(PYTHON) scripts/expect_failure.py "SLVT share" -- \
	  $(OPENROAD) -python -exit scripts/placement_figures.py --def $(BAD_CASE)

figures: $(CHECKED)
	$(OPENROAD) -python -exit scripts/placement_figures.py $(CHECKED)

# The shift mode removes the scan flops' D checks, and capture times D as the
# functional input. Each holds only while every scan flop's SE is constant.
SCAN_CASE_DIR ?= $(BUILD)/scan_case

scan-case: $(CHECKED) $(LIBS_SS) $(MODE_SDCS)
	@mkdir -p $(SCAN_CASE_DIR)
	@for mode in shift capture; do \
	  log=$(SCAN_CASE_DIR)/$$mode.log; \
	  env IN_DB=$(CHECKED) CASE_MODE=$$mode CASE_SDC=constraints/fde_$$mode.sdc NUM_THREADS=1 \
	    $(OPENROAD) -exit scripts/scan_case.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(SCAN-CASE|FAIL|Error)" $$log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN-CASE $$mode: [1-9][0-9]* scan flops, 0 with" $$log || exit 1; \
	done

scan-case-bad: $(CHECKED) $(LIBS_SS)
	$(PYTHON) scripts/expect_failure.py "SE not at 1" -- \
	  env IN_DB=$(CHECKED) CASE_MODE=shift CASE_SDC=tests/cases/scan_case/shift_scan_en_low.sdc NUM_THREADS=1 \
	    $(OPENROAD) -exit scripts/scan_case.tcl

# The hand-off LEF of release 1.2 against release 1.1's pins, on a LEF with
# one pin moved and one left out
LEF_PINS_CASE := tests/cases/lef_pins

.PHONY: lef-pins-bad lef-pins-case

lef-pins-bad:
	$(PYTHON) scripts/expect_failure.py "LEF-PINS FAIL pin eq_valid LEF has M4 (473.010 63.576" \
	  "LEF-PINS FAIL pin ring_in_valid missing from the LEF" "LEF-PINS FAIL 2 faults" -- \
	  $(PYTHON) scripts/lef_pins.py $(LEF_PINS_CASE)/moved.lef signoff/fde_r12_pins.def

lef-pins-case:
	$(PYTHON) $(LEF_PINS_CASE)/make_moved.py

# The gap case lacks its north-east group, so the registers in that corner,
# and the clock controller's registers there, are out of reach. The full grid
# built beside it passes. Both are judged as on the spare stage's database
# (--before-chains) and as on the final one.
SPARE_CASE := tests/cases/spares
SPARE_GAP_REASONS := "farther than 20 um from any inv spare" "farther than 20 um from any ff_ring spare" \
  "in x 38.3 to 46.3 um, y 22.3 to 30.4 um" "4 registers need a ff_core_clk spare and there is none"

.PHONY: spares-bad spares-case

spares-bad:
	$(PYTHON) scripts/expect_failure.py $(SPARE_GAP_REASONS) -- \
	  $(OPENROAD) -python -exit scripts/spare_figures.py --def $(SPARE_CASE)/gap.def
	$(PYTHON) scripts/expect_failure.py $(SPARE_GAP_REASONS) -- \
	  $(OPENROAD) -python -exit scripts/spare_figures.py --def $(SPARE_CASE)/gap.def --before-chains
	$(OPENROAD) -python -exit scripts/spare_figures.py --def $(SPARE_CASE)/full.def
	$(OPENROAD) -python -exit scripts/spare_figures.py --def $(SPARE_CASE)/full.def --before-chains

spares-case:
	$(OPENROAD) -python -exit $(SPARE_CASE)/make_gap.py

ci-flow: check-flow fpcheck fpcheck-bad figures scan-case scan-case-bad

EARLY_CONFIG := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),signoff/fde_r$(subst .,,$(RELEASE)).toml,signoff/fde.toml)

early: $(CHECKED)
	signoff run $(EARLY_CONFIG) --early $(CHECKED)

# =============================================================================
# Verification
# =============================================================================
UNITS        := macros fft acq frontend fifo regroup blkbuf chanest binmul tracker ring
MUTANT_UNITS := fft blkbuf regroup binmul chanest

.PHONY: model cases units unit-mutants $(addprefix unit-mutants-,$(MUTANT_UNITS)) occ occ-sdf reset-sim scan-sim \
        $(addprefix unit-,$(UNITS)) bench mutants

model:
	$(PYTHON) -m pytest model/tests -q

cases:
	$(PYTHON) model/gen_cases.py

units: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	$(MAKE) -C tests/unit/$*

# Each applies one mutant to a copy of the RTL and expects its unit bench to
# fail: the survivors of the sign-off run, and the block buffer's own.
unit-mutants: $(addprefix unit-mutants-,$(MUTANT_UNITS))

unit-mutants-fft:
	$(MAKE) -C tests/unit/fft mutant-busy-count mutant-inv-run mutant-index

unit-mutants-blkbuf:
	$(MAKE) -C tests/unit/blkbuf mutants

unit-mutants-regroup:
	$(MAKE) -C tests/unit/regroup mutant-total

unit-mutants-binmul:
	$(MAKE) -C tests/unit/binmul mutant-frame-noise

unit-mutants-chanest:
	$(MAKE) -C tests/unit/chanest mutant-kill

occ:
	$(MAKE) -C tests/occ all bad

# The controllers on the routed netlist with SDF delays at SS and FF. DB
# names another routed database, with its SPEF beside it.
DB ?= $(BUILD)/6_final.odb

occ-sdf: $(LIBS_SS) $(LIBS_FF)
	$(MAKE) -C tests/occ_sdf occ-sdf DB=$(abspath $(DB)) BUILD=$(abspath $(BUILD))/occ_sdf \
	  LIBS_SS="$(abspath $(LIBS_SS))" LIBS_FF="$(abspath $(LIBS_FF))" MACRO_LIBS="$(MACRO_LIBS)"

reset-sim:
	$(MAKE) -C tests/reset reset-sim

scan-sim:
	$(MAKE) -C tests/scan scan-sim DB=$(abspath $(BUILD))/3_3_chains.odb

bench:
	signoff run signoff/fde.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/fde.toml --only lock,design,bench,mutants --out build/signoff/mutants

# =============================================================================
# Continuous integration
# =============================================================================
# The current release's patched copy is made first, since both makes below
# read it. Two makes then share the CI's jobs. The chain runs release 1.3's
# flow, spares included, from synthesis through the legalized placement on its
# make's own job, and then the early sign-off beside the flow checks, which
# take the jobs that the other make frees. The spare stage ends with the spare
# figures on its legalized database, so a register out of reach stops the chain
# there. The function checks of release 1.0's RTL, the model tests, the unit
# benches, the simulations and the unit mutants run in the other make at a
# lower priority, in that order, followed by the bad cases of the spare figures
# and the LEF pin check, and by release 1.3's checks on its patched copy. The
# reset simulation and the mutants are kept to the end because their many
# parallel compiles and runs, started first, slowed the chain's synthesis.
# Output is grouped by target. Release 1.1's ECO scripts are not used by
# release 1.3 and are left out.
CI_JOBS ?= 4

.PHONY: ci-chain ci-checks ci-function

ci:
	$(MAKE) RELEASE=1.3 eco-src
	$(MAKE) -j$(CI_JOBS) ci-chain ci-checks

ci-chain:
	$(MAKE) --output-sync=target RELEASE=1.3 early ci-flow

ci-checks:
	nice -n 5 $(MAKE) --output-sync=target ci-function model units occ reset-sim unit-mutants \
	  spares-bad lef-pins-bad
	nice -n 5 $(MAKE) --output-sync=target RELEASE=1.3 eco-mutants eco-model eco-unit-ring eco-unit-acq \
	  eco-unit-frontend eco-reset-sim

ci-function:
	signoff run signoff/fde.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS)

clean-flow:
	rm -rf $(BUILD)/[123]_* $(BUILD)/checks $(BUILD)/logs

include flow/backend.mk
include flow/views.mk
ifneq ($(filter $(RELEASE),$(SPARE_RELEASES)),)
include flow/release12.mk
else
include eco/eco.mk

# The current release
.PHONY: signoff
signoff:
	$(MAKE) RELEASE=1.3 signoff
endif
