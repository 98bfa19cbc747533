# =============================================================================
# release12.mk : releases placed and routed anew with spares
# =============================================================================
# The Makefile reads this file in place of eco/eco.mk when RELEASE is 1.2 or
# 1.3. The flow's stages then build the release's patched RTL (eco/source.mk,
# copied to $(BUILD)/src) in $(BUILD), with the spare stage after global
# placement. Release 1.2 builds release 1.1's function, release 1.3 adds the
# search and packet end mends.
R12_CONFIG      := signoff/fde_r$(subst .,,$(RELEASE)).toml
R12_PINS        := signoff/fde_r12_pins.def
R12_SIGNOFF_LOG := $(BUILD)/signoff_run.log
R12_SIGNOFF_MODE ?= --release

.PHONY: signoff spares lef-pins release-own-checks

# =============================================================================
# Own checks
# =============================================================================
# Inventory, reach and ties of the spares on the final database
SPARES_DB ?= $(FINAL)

spares: $(SPARES_DB)
	$(OPENROAD) -python -exit scripts/spare_figures.py $(SPARES_DB) --json $(BUILD)/spares.json

# The hand-off LEF keeps release 1.1's pins and outline.
lef-pins: $(VIEWS)/$(TOP).lef
	$(PYTHON) scripts/lef_pins.py $< $(R12_PINS)

R12_OWN_CHECKS := clock-figures clock-figures-bad drc-guard-bad fpcheck fpcheck-bad figures scan-case scan-case-bad \
                  occ occ-sdf eco-reset-sim spares spares-bad lef-pins lef-pins-bad

release-own-checks:
	$(MAKE) -k -j3 $(R12_OWN_CHECKS) CLOCKED=$(FINAL) CHECKED=$(FINAL) NUM_THREADS=1

# =============================================================================
# Sign-off
# =============================================================================
# The build to GDS, then the sign-off command beside the views, their
# read-back and the own checks. Every step after the GDS runs even when one
# before it fails, and the target fails if any did. After a change that moves
# the figures, R12_SIGNOFF_MODE=--record writes them again.
signoff: $(BUILD)/6_final.gds $(ECO_DESIGN)
	@status=0; \
	signoff run $(R12_CONFIG) $(R12_SIGNOFF_MODE) -j $(SIGNOFF_JOBS) > $(R12_SIGNOFF_LOG) 2>&1 & pid=$$!; \
	$(MAKE) -k -j3 views NUM_THREADS=1 || status=1; \
	$(MAKE) -k -j3 views-check views-check-bad NUM_THREADS=1 || status=1; \
	$(MAKE) release-own-checks || status=1; \
	$(MAKE) -C tests/scan scan-sim DB=$(abspath $(FINAL)) BUILD=$(abspath $(BUILD))/scan || status=1; \
	wait $$pid || status=1; \
	cat $(R12_SIGNOFF_LOG); \
	exit $$status
