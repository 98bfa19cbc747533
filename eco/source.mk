# =============================================================================
# source.mk : patched sources of an ECO and their function checks
# =============================================================================
ECO_NAME    ?= eco1
ECO_DIR     ?= build/$(ECO_NAME)
ECO_CONFIG  ?= signoff/fde_$(ECO_NAME).toml
ECO_PATCHES ?= $(addprefix eco/st_sync/,rtl.patch model.patch bench.patch unit.patch)
ECO_PYTHON   = $(or $(PYTHON),python3)
ECO_THREADS  = $(or $(NUM_THREADS),4)

# The copy is remade when the content of a patch or of a copied source changes.
ECO_DESIGN    := $(ECO_DIR)/src/design.json
ECO_COPIED    := design.json $(shell find rtl tb model sim tests/cases tests/unit/ring tests/unit/acq tests/unit/frontend -type f \
                   -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
ECO_RTL_LIST  := $(shell $(ECO_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/src/,$(ECO_RTL_LIST))

.PHONY: eco-src eco-model eco-bench eco-mutants eco-reset-sim eco-unit-ring eco-unit-acq eco-unit-frontend ECO_FORCE
ECO_FORCE:

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): flow/eco_source.py $(ECO_PATCHES) $(ECO_COPIED) ECO_FORCE
	@NUM_THREADS=$(ECO_THREADS) $(ECO_PYTHON) flow/stage.py eco_source $@ --in $(filter-out ECO_FORCE,$^) \
	  -- $(ECO_PYTHON) flow/eco_source.py $(ECO_DIR) $(ECO_PATCHES)

$(ECO_RTL_FILES): $(ECO_DESIGN) ;

# -----------------------------------------------------------------------------
# Function checks on the copy
# -----------------------------------------------------------------------------
eco-model: $(ECO_DESIGN)
	$(ECO_PYTHON) -m pytest -p no:cacheprovider $(ECO_DIR)/src/model/tests -q

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)_bench

eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(ECO_THREADS) \
	  --out build/signoff/$(ECO_NAME)_function

# The reset simulation's make reads its file list from the root's design.json,
# whose paths the copy's file would prefix, so the list is passed in.
eco-reset-sim: $(ECO_DESIGN)
	$(MAKE) -C tests/reset reset-sim ROOT=$(abspath $(ECO_DIR)/src) BUILD=$(abspath $(ECO_DIR)/reset) \
	  RTL="$(ECO_RTL_LIST)"

eco-unit-ring: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_DIR)/src/tests/unit/ring BUILD=$(abspath $(ECO_DIR)/unit/ring)

# The units that the search and packet end mends change
eco-unit-acq: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_DIR)/src/tests/unit/acq BUILD=$(abspath $(ECO_DIR)/unit/acq)

eco-unit-frontend: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_DIR)/src/tests/unit/frontend BUILD=$(abspath $(ECO_DIR)/unit/frontend)
