# =============================================================================
# Makefile : clock controller simulations with routed delays
# =============================================================================
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/occ_sdf
CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PYTHON  ?= python3
OPENROAD ?= openroad
NUM_THREADS ?= 1
SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The routed database and its extracted parasitics
DB      ?= $(ROOT)/build/fde/6_final.odb
SPEF    ?= $(basename $(DB)).spef

# Liberty files per corner, as the top Makefile unpacks them
LIBS_SS    ?=
LIBS_FF    ?=
MACRO_LIBS ?=

MODELS  := $(addprefix $(CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
             SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CONE    := occ_cone.py
CHECK   := check_pulses.py
BENCH   := occ_sdf_tb.sv
SDC     := $(ROOT)/constraints/fde_clocks.sdc
BAD     := $(basename $(notdir $(wildcard $(ROOT)/tests/cases/occ_sdf/*.toml)))

CORNERS := ss ff
DOMAINS := core adc

# SS takes the late (max) values of the SDF, FF the early (min) ones.
FIELD_ss := 2
FIELD_ff := 0
PICK_ss  := max
PICK_ff  := min

sdc_period = $(shell sed -n 's/^create_clock -name $(1)_clk *-period *\([0-9.]*\).*/\1/p' $(SDC))

.PHONY: occ-sdf sdf run bad clean FORCE
FORCE:

occ-sdf: run bad
	cat $(foreach corner,$(CORNERS),$(foreach domain,$(DOMAINS),$(BUILD)/$(corner)/$(domain)/check.log)) \
	  | grep "^PULSES" | tee $(BUILD)/pulses.txt

sdf: $(foreach corner,$(CORNERS),$(BUILD)/$(corner).sdf)

run: $(foreach corner,$(CORNERS),$(foreach domain,$(DOMAINS),run-$(corner)-$(domain)))

# ---------------------------------------------------------------------------
# SDF per corner, each from an OpenROAD session of its own
# ---------------------------------------------------------------------------
# The database path is kept in a file that changes only with it, so that a
# new database writes new SDF.
$(BUILD)/database.txt: FORCE
	mkdir -p $(BUILD)
	echo "$(DB) $(SPEF)" | cmp -s - $@ || echo "$(DB) $(SPEF)" > $@

$(BUILD)/ss.sdf $(BUILD)/fde.v &: $(DB) $(SPEF) $(BUILD)/database.txt write_sdf.tcl
	test -n "$(LIBS_SS)" -a -n "$(MACRO_LIBS)"
	IN_DB=$(DB) IN_SPEF=$(SPEF) CORNER_LIBS="$(LIBS_SS)" MACRO_LIBS="$(MACRO_LIBS)" FLOW_DIR=$(ROOT)/flow \
	  FLOW_SDC=$(ROOT)/constraints/fde_flow.sdc NUM_THREADS=$(NUM_THREADS) OUT_SDF=$(BUILD)/ss.sdf \
	  OUT_NETLIST=$(BUILD)/fde.v $(OPENROAD) -threads $(NUM_THREADS) -exit write_sdf.tcl > $(BUILD)/ss_sdf.log 2>&1

$(BUILD)/ff.sdf: $(DB) $(SPEF) $(BUILD)/database.txt write_sdf.tcl
	test -n "$(LIBS_FF)" -a -n "$(MACRO_LIBS)"
	IN_DB=$(DB) IN_SPEF=$(SPEF) CORNER_LIBS="$(LIBS_FF)" MACRO_LIBS="$(MACRO_LIBS)" FLOW_DIR=$(ROOT)/flow \
	  FLOW_SDC=$(ROOT)/constraints/fde_flow.sdc NUM_THREADS=$(NUM_THREADS) OUT_SDF=$@ \
	  $(OPENROAD) -threads $(NUM_THREADS) -exit write_sdf.tcl > $(BUILD)/ff_sdf.log 2>&1

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
$(BUILD)/cells.v: $(CONE) $(MODELS)
	mkdir -p $(BUILD)
	$(PYTHON) $(CONE) cells $(MODELS) --out $@

# ---------------------------------------------------------------------------
# One simulation per controller and corner
# ---------------------------------------------------------------------------
# simulate DIR,CORNER,DOMAIN,CASE: cone, compile, run and check in DIR
define simulate
	mkdir -p $(1)
	$(PYTHON) $(CONE) cone $(BUILD)/fde.v $(BUILD)/$(2).sdf --controller u_$(3)_ctrl --field $(FIELD_$(2)) \
	  $(if $(4),--case $(4)) --out-netlist $(1)/cone.v --out-sdf $(1)/cone.sdf --out-points $(1)/points.vh \
	  --out-path $(1)/cone.json | tee $(1)/cone.log
	iverilog -g2012 -gspecify -ginterconnect -T$(PICK_$(2)) -I $(1) -DFUNC_CLK=$(3)_clk -DFUNC_RST_N=$(3)_rst_n \
	  -DCAPTURE_EN=test_capture_$(3) '-DSDF_FILE="$(1)/cone.sdf"' -o $(1)/sim.vvp -s occ_sdf_tb \
	  $(BENCH) $(1)/cone.v $(BUILD)/cells.v > $(1)/build.log 2>&1
	vvp -n $(1)/sim.vvp -sdf-warn +period_ps=$(call sdc_period,$(3)) > $(1)/sim.log
	$(PYTHON) $(CHECK) $(1)/sim.log --domain $(3) --corner $(2) --sdc-period $(call sdc_period,$(3)) --path $(1)/cone.json \
	  | tee $(1)/check.log
endef

define simulation
run-$(1)-$(2): $(BUILD)/fde.v $(BUILD)/$(1).sdf $(BUILD)/cells.v $(CONE) $(CHECK) $(BENCH)
	$$(call simulate,$(BUILD)/$(1)/$(2),$(1),$(2))
endef

$(foreach corner,$(CORNERS),$(foreach domain,$(DOMAINS),$(eval $(call simulation,$(corner),$(domain)))))

# ---------------------------------------------------------------------------
# Faulty cones from tests/cases/occ_sdf, each of which the check must reject
# ---------------------------------------------------------------------------
bad: $(addprefix bad-,$(BAD))

# Each bad case runs in a make of its own, which would build the shared SDF,
# netlist and cell models again beside this make's simulations and race them
# for the same files. They are built here first.
$(addprefix bad-,$(BAD)): $(BUILD)/fde.v $(BUILD)/ss.sdf $(BUILD)/cells.v

case-%: $(ROOT)/tests/cases/occ_sdf/%.toml $(BUILD)/fde.v $(BUILD)/ss.sdf $(BUILD)/cells.v $(CONE) $(CHECK) $(BENCH)
	$(call simulate,$(BUILD)/cases/$*,ss,core,$<)

bad-and_gate:
	$(PYTHON) $(ROOT)/scripts/expect_failure.py "OCC SDF FAIL core" "passed 3 pulses" "high phases shorter than" -- \
	  $(MAKE) --no-print-directory case-and_gate

bad-slow_rise:
	$(PYTHON) $(ROOT)/scripts/expect_failure.py "OCC SDF FAIL core" "high phases shorter than" "pulse high for" -- \
	  $(MAKE) --no-print-directory case-slow_rise

clean:
	rm -rf $(BUILD)
