# =============================================================================
# backend.mk : clock trees, routing and final views
# =============================================================================

# =============================================================================
# Settings by stage
# =============================================================================
# ---- clock trees ------------------------------------------------------------
# SLVT buffers took 40 ps off the core tree's insertion against LVT ones.
export CTS_LAYERS       := M5-M7
export CTS_ROOT_BUFFER  := BUFx24_ASAP7_75t_SL
export CTS_BUFFERS      := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Every clock gate, and the OR switch of each clock root
export CTS_GATE_CELL    := ICGx2_ASAP7_75t_SL
export CTS_ROOT_SWITCH  := OR2x6_ASAP7_75t_SL
# Most registers behind one unit clock gate before it is split
export CTS_GATE_SINKS   := 1400
# Spread in ps at SS beyond which early clock gates and leaf buffers are slowed
export CTS_TRIM_SKEW    := 40

# ---- routing ----------------------------------------------------------------
# Pin access crowds M2 and M3, so the global router keeps most of their
# tracks free and moves longer connections up to M4 and above.
export ROUTE_ADJUSTMENT := M2 0.65 M3 0.5 M4-M7 0.15
# Filler cells of every threshold voltage, since each implant needs its own
export FILL_CELLS       := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# Router steps on the tiles with markers after the routing check's re-route.
# A fourth step turns to the router's stubborn-tile flow, which took 9.6 min
# on a 20 um test block.
export DRC_REPAIR_STEPS := 3

# ---- mode repair --------------------------------------------------------------
# Modes in their order of repair. The functional mode comes last, so that its
# setup repair sees the hold buffers of the test modes. The repair runs twice:
# on the clock tree database with placement estimates, ahead of routing, and on
# the routed database with extracted parasitics, as its ECO.
export ECO_MODES      := shift capture func
# Design-rule repair before routing keeps a share in % of the slew and
# capacitance limits free, since routed nets came out slower than estimated
# (run 012: 23 pins at up to 333.6 ps, against 320, on nets that met the limit
# on placement estimates). Extracted parasitics need none.
MODES_SLEW_MARGIN     := 10
GLOBAL_SLEW_MARGIN    := 10
ROUTED_SLEW_MARGIN    := 0
# Setup and hold margins in ps of each repair, by the parasitics it works on,
# and the extra hold margin of the capture mode's scan_in paths. The global
# route margins are derived in doc/units/flow.rst, section 8.9.
MODES_SETUP_MARGIN    := $(SETUP_MARGIN)
MODES_HOLD_MARGIN     := $(HOLD_MARGIN)
MODES_PORT_MARGIN     := 30
GLOBAL_SETUP_MARGIN   := 0
GLOBAL_HOLD_MARGIN    := 12
GLOBAL_PORT_MARGIN    := 30
ROUTED_SETUP_MARGIN   := 0
ROUTED_HOLD_MARGIN    := 0
ROUTED_PORT_MARGIN    := 0
# The spare releases' global route repair lets its incremental route end with up to
# this much overflow, summed over the global routing cells, for the detailed
# router to clear (design plan, spare cells, the global route repair). Release
# 1.3 allows 16, since one M6 wire across an SRAM along the row of an M6 strap
# pair, whose rows beside it have free tracks, counts one in each of its 15 cells.
GLOBAL_OVERFLOW_LIMIT := $(if $(filter 1.3,$(RELEASE)),16,8)

# ---- clock figures ----------------------------------------------------------
CLOCKED       ?= $(BUILD)/4_cts.odb
CLOCK_CORNERS := ss ff
FIGURES_DIR   := $(BUILD)/clock_figures

# =============================================================================
# Stages
# =============================================================================
.PHONY: cts modes route grt-repair droute eco check final gds picture layout-picture clock-figures clock-figures-bad \
        clock-figures-case drc-guard-bad drc-guard-case

cts:     $(BUILD)/4_cts.odb
modes:   $(BUILD)/4_2_modes.odb
route:   $(BUILD)/5_1_grt.odb
grt-repair: $(BUILD)/5_1_repair.odb
droute:  $(BUILD)/5_route.odb
eco:     $(BUILD)/5_2_eco.odb
check:   $(BUILD)/5_3_check.odb
final:   $(BUILD)/6_final.odb
gds:     $(BUILD)/6_final.gds
picture: $(BUILD)/6_final.png
layout-picture: $(BUILD)/6_final_units.png

$(BUILD)/4_1_tree.odb: $(PLACED) flow/cts.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF)
	@$(STAGE) 4_1_tree $@ --in $(filter-out %.lib,$^) --env DONT_USE CTS_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS \
	  CTS_GATE_CELL CTS_ROOT_SWITCH CTS_GATE_SINKS CTS_TRIM_SKEW CTS_ROOTS_PLACED \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/cts.tcl

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb flow/cts_repair.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF)
	@$(STAGE) 4_cts $@ --in $(filter-out %.lib,$^) --env DONT_USE SLVT_CELLS CTS_LAYERS SETUP_MARGIN HOLD_MARGIN \
	  REPAIR_PASSES REPAIR_TNS REPAIR_ITERATIONS \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/cts_repair.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_modes.odb flow/route.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF)
	@$(STAGE) 5_1_grt $@ --in $(filter-out %.lib,$^) --env SIGNAL_LAYERS CTS_LAYERS ROUTE_ADJUSTMENT \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/route.tcl

$(BUILD)/5_route.odb: $(BUILD)/5_1_repair.odb flow/droute.tcl flow/load.tcl $(LIBS_SS) $(LIBS_FF)
	@$(STAGE) 5_route $@ --in $(filter-out %.lib,$^) --env SIGNAL_LAYERS CTS_LAYERS FILL_CELLS \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/droute.tcl

# One session for each mode's figures and repair, since a session holds one
# mode's constraints, then one that restores the routing, and the figures of
# every mode again. With extracted parasitics, each database gets a session of
# its own for extraction. $(1): stage, $(2): parasitics (placement, global or
# extracted), $(3): working folder.
eco_spef = $(if $(filter extracted,$(2)),$(3)/$(4).spef)
eco_rcx  = $(if $(filter extracted,$(2)),[ -f $(3)/$(5).spef ] || \
           env ECO_STEP=extract IN_DB=$(4) ECO_SPEF=$(3)/$(5).spef $(ECO);)
ECO      = env ECO_PARASITICS=$(2) $(OPENROAD) -exit flow/eco.tcl

# The figures of every mode on one database, in sessions side by side, each
# with a thread. $(4): database, $(5): name of the figures.
eco_reports = status=0; pids=; \
  for mode in $(ECO_MODES); do \
    env NUM_THREADS=1 ECO_STEP=report ECO_MODE=$$mode ECO_WHEN=$(5) IN_DB=$(4) \
      ECO_SPEF=$(call eco_spef,$(1),$(2),$(3),$(5)) $(ECO) > $(3)/$(5)_$$mode.log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  grep -h -E "^ECO|ERROR|Error" $(foreach mode,$(ECO_MODES),$(3)/$(5)_$(mode).log); \
  [ $$status -eq 0 ];

define eco_stage
@ECO_PARASITICS=$(2) $(STAGE) $(1) $@ --in $(filter-out %.lib,$^) --env DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_HOLD_MARGIN \
  ECO_SLEW_MARGIN REPAIR_PASSES REPAIR_TNS REPAIR_ITERATIONS SIGNAL_LAYERS CTS_LAYERS ROUTE_ADJUSTMENT FILL_CELLS \
  ECO_MODES ECO_PARASITICS ECO_HOLD_AFTER_SETUP ECO_OVERFLOW_LIMIT \
  -- sh -c 'set -e; rm -rf $(3); mkdir -p $(3); \
    $(call eco_rcx,$(1),$(2),$(3),$<,input) \
    $(call eco_reports,$(1),$(2),$(3),$<,input) \
    if ! grep -q "needs repair" $(3)/input_*.log; then \
      echo "ECO every mode meets its margins, so the input is kept"; cp $< $@; exit 0; \
    fi; \
    db=$<; name=input; \
    for mode in $(ECO_MODES); do \
      $(call eco_rcx,$(1),$(2),$(3),$$db,$$name) \
      env ECO_STEP=repair ECO_MODE=$$mode IN_DB=$$db OUT_DB=$(3)/$$mode.odb ECO_SPEF=$(call eco_spef,$(1),$(2),$(3),$$name) $(ECO); \
      db=$(3)/$$mode.odb; name=$$mode; \
    done; \
    $(if $(filter extracted,$(2)),env ECO_STEP=route IN_DB=$$db OUT_DB=$@ $(ECO),cp $$db $@); \
    $(call eco_rcx,$(1),$(2),$(3),$@,output) \
    $(call eco_reports,$(1),$(2),$(3),$@,output)'
endef

$(BUILD)/4_2_modes.odb: export ECO_SETUP_MARGIN := $(MODES_SETUP_MARGIN)
$(BUILD)/4_2_modes.odb: export ECO_HOLD_MARGIN  := $(MODES_HOLD_MARGIN)
$(BUILD)/4_2_modes.odb: export ECO_PORT_HOLD_MARGIN := $(MODES_PORT_MARGIN)
$(BUILD)/4_2_modes.odb: export ECO_SLEW_MARGIN := $(MODES_SLEW_MARGIN)
# Built on the way to the global route repair, this stage takes that stage's
# settings too (make passes a target's variables on to its prerequisites). They
# are fixed here, so that its key does not follow the global route repair's.
$(BUILD)/4_2_modes.odb: export ECO_HOLD_AFTER_SETUP := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),1)
$(BUILD)/4_2_modes.odb: export ECO_OVERFLOW_LIMIT := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),8)
$(BUILD)/4_2_modes.odb: $(BUILD)/4_cts.odb flow/eco.tcl flow/liberty.tcl $(SDC_FILES) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call eco_stage,4_2_modes,placement,$(BUILD)/modes)

# The same repair on the global route's parasitics, so that detailed routing
# starts from a block that meets timing with margin.
$(BUILD)/5_1_repair.odb: export ECO_SETUP_MARGIN := $(GLOBAL_SETUP_MARGIN)
$(BUILD)/5_1_repair.odb: export ECO_HOLD_MARGIN  := $(GLOBAL_HOLD_MARGIN)
$(BUILD)/5_1_repair.odb: export ECO_PORT_HOLD_MARGIN := $(GLOBAL_PORT_MARGIN)
$(BUILD)/5_1_repair.odb: export ECO_SLEW_MARGIN := $(GLOBAL_SLEW_MARGIN)
$(BUILD)/5_1_repair.odb: export ECO_HOLD_AFTER_SETUP := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),1)
$(BUILD)/5_1_repair.odb: export ECO_OVERFLOW_LIMIT := $(if $(filter $(RELEASE),$(SPARE_RELEASES)),$(GLOBAL_OVERFLOW_LIMIT))
$(BUILD)/5_1_repair.odb: $(BUILD)/5_1_grt.odb flow/eco.tcl flow/liberty.tcl $(SDC_FILES) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call eco_stage,5_1_repair,global,$(BUILD)/grt_repair)

$(BUILD)/5_2_eco.odb: export ECO_SETUP_MARGIN := $(ROUTED_SETUP_MARGIN)
$(BUILD)/5_2_eco.odb: export ECO_HOLD_MARGIN  := $(ROUTED_HOLD_MARGIN)
$(BUILD)/5_2_eco.odb: export ECO_PORT_HOLD_MARGIN := $(ROUTED_PORT_MARGIN)
$(BUILD)/5_2_eco.odb: export ECO_SLEW_MARGIN := $(ROUTED_SLEW_MARGIN)
$(BUILD)/5_2_eco.odb: $(BUILD)/5_route.odb flow/eco.tcl flow/liberty.tcl $(SDC_FILES) $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call eco_stage,5_2_eco,extracted,$(BUILD)/eco)

# The router's checker on the whole block, with a re-route of the nets at its
# markers. It allows no marker, as sign-off does.
$(BUILD)/5_3_check.odb: $(BUILD)/5_2_eco.odb flow/drc_guard.tcl
	@$(STAGE) 5_3_check $@ --in $^ --env SIGNAL_LAYERS CTS_LAYERS DRC_REPAIR_STEPS \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/drc_guard.tcl

$(BUILD)/6_final.odb: $(BUILD)/5_3_check.odb flow/final.tcl flow/load.tcl $(FLOW_SDC_FILES) $(LIBS_SS) $(LIBS_FF)
	@$(STAGE) 6_final $@ --in $(filter-out %.lib,$^) \
	  -- env IN_DB=$< OUT_DB=$@ $(OPENROAD) -exit flow/final.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	@$(STAGE) 6_gds $@ --in $^ \
	  -- $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ $(TOP)

$(BUILD)/6_final.png: $(BUILD)/6_final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@

# Cells by unit, SRAMs and clock trees, 1200 pixels wide for the README
$(BUILD)/6_final_units.png: $(BUILD)/6_final.odb scripts/layout_picture.py
	$(OPENROAD) -python -exit scripts/layout_picture.py $< $@ 1200

# =============================================================================
# Clock figures
# =============================================================================
# Skew and insertion delay through each controller, one session for each mode
# and corner, as sign-off times them. A routed database is read with the SPEF
# that the final stage writes beside it.
clock-figures: $(CLOCKED) $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(FIGURES_DIR)
	@for corner in $(CLOCK_CORNERS); do for mode in $(MODES); do \
	  echo $$mode $$corner; done; done | \
	  xargs -P 3 -n 2 sh -c 'env IN_DB=$(CLOCKED) CLOCK_SPEF=$(basename $(CLOCKED)).spef \
	    CLOCK_MODE=$$0 CLOCK_CORNER=$$1 CLOCK_SDC=constraints/fde_$$0.sdc NUM_THREADS=1 \
	    $(OPENROAD) -exit scripts/clock_figures.tcl > $(FIGURES_DIR)/$$0_$$1.log 2>&1; \
	    status=$$?; grep -E "^(CLOCK|Error|\[ERROR)" $(FIGURES_DIR)/$$0_$$1.log; exit $$status'

# The bad case is a small block whose core domain has one register behind a
# buffer chain. It must fail on both skew and insertion, placed on estimates
# and routed on its SPEF. The routed case must also fail without its SPEF, and
# with a SPEF that holds only the data nets.
CLOCK_BAD_CASE := tests/cases/clock_figures
CLOCK_BAD_RUN  := env CLOCK_MODE=func CLOCK_CORNER=ss CLOCK_SDC=$(CLOCK_BAD_CASE)/bad.sdc NUM_THREADS=1

clock-figures-bad: $(LIBS_SS)
	$(PYTHON) scripts/expect_failure.py "u_core_ctrl skew" "u_core_ctrl insertion" "(func, ss, estimated)" -- \
	  $(CLOCK_BAD_RUN) IN_DEF=$(CLOCK_BAD_CASE)/bad.def \
	    $(OPENROAD) -exit scripts/clock_figures.tcl
	$(PYTHON) scripts/expect_failure.py "u_core_ctrl skew" "u_core_ctrl insertion" "(func, ss, extracted)" -- \
	  $(CLOCK_BAD_RUN) IN_DEF=$(CLOCK_BAD_CASE)/routed.def CLOCK_SPEF=$(CLOCK_BAD_CASE)/routed.spef \
	    $(OPENROAD) -exit scripts/clock_figures.tcl
	$(PYTHON) scripts/expect_failure.py "routed database without its SPEF" -- \
	  $(CLOCK_BAD_RUN) IN_DEF=$(CLOCK_BAD_CASE)/routed.def CLOCK_SPEF=$(CLOCK_BAD_CASE)/absent.spef \
	    $(OPENROAD) -exit scripts/clock_figures.tcl
	$(PYTHON) scripts/expect_failure.py "clock nets of u_core_ctrl without parasitics" -- \
	  $(CLOCK_BAD_RUN) IN_DEF=$(CLOCK_BAD_CASE)/routed.def CLOCK_SPEF=$(CLOCK_BAD_CASE)/data_only.spef \
	    $(OPENROAD) -exit scripts/clock_figures.tcl

# The DEFs and SPEFs are regenerated from the netlist, the placement script and
# the routing script.
clock-figures-case: $(LIBS_SS)
	$(OPENROAD) -exit $(CLOCK_BAD_CASE)/make_bad.tcl
	sed -i '1i # generated by $(CLOCK_BAD_CASE)/make_bad.tcl from bad.v' $(CLOCK_BAD_CASE)/bad.def
	env NUM_THREADS=$(NUM_THREADS) $(OPENROAD) -exit $(CLOCK_BAD_CASE)/make_routed.tcl
	sed -i '1i # generated by $(CLOCK_BAD_CASE)/make_routed.tcl from bad.def' $(CLOCK_BAD_CASE)/routed.def
	for spef in routed data_only; do \
	  sed -i '1i // generated by $(CLOCK_BAD_CASE)/make_routed.tcl from bad.def' $(CLOCK_BAD_CASE)/$$spef.spef; done

# =============================================================================
# Routing check
# =============================================================================
# The bad case is a small routed block with blockages on M2 to M4 over one
# flop. The re-route cannot clear the markers on its pins, so the stage must
# fail after its repair.
DRC_BAD_CASE := tests/cases/drc_guard
DRC_BAD_DIR  := $(BUILD)/drc_guard_bad

drc-guard-bad:
	@mkdir -p $(DRC_BAD_DIR)
	env OUT_DB=$(DRC_BAD_DIR)/bad.odb NUM_THREADS=1 $(OPENROAD) -exit $(DRC_BAD_CASE)/load_bad.tcl \
	  > $(DRC_BAD_DIR)/load.log 2>&1 || { tail $(DRC_BAD_DIR)/load.log; exit 1; }
	$(PYTHON) scripts/expect_failure.py "DRC markers: 23" "DRC markers after repair:" "DRC markers remain after repair" -- \
	  env IN_DB=$(DRC_BAD_DIR)/bad.odb OUT_DB=$(DRC_BAD_DIR)/out.odb NUM_THREADS=$(NUM_THREADS) \
	    $(OPENROAD) -exit flow/drc_guard.tcl

# The DEF and guides are regenerated from the netlist and the routing script.
drc-guard-case: $(LIBS_SS)
	$(PYTHON) $(DRC_BAD_CASE)/make_netlist.py > $(DRC_BAD_CASE)/case.v
	env NUM_THREADS=$(NUM_THREADS) $(OPENROAD) -exit $(DRC_BAD_CASE)/make_bad.tcl
	sed -i '1i # generated by $(DRC_BAD_CASE)/make_bad.tcl from case.v' $(DRC_BAD_CASE)/bad.def
	sed -i '1i # generated by $(DRC_BAD_CASE)/make_bad.tcl from case.v' $(DRC_BAD_CASE)/bad.guide
