# =============================================================================
# Makefile : block buffer unit bench
# =============================================================================
ROOT      := $(abspath ../../..)
RTL       ?= $(ROOT)/rtl
MACROS    ?= $(ROOT)/sim/macros
BUILD     ?= $(ROOT)/build/unit/blkbuf
PYTHON    ?= python3
VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp
VFLAGS    := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

BLKBUF_RTL := $(RTL)/fde_pkg.sv $(RTL)/fde_block_buffer.sv $(RTL)/fde_ram_256x32.sv $(MACROS)/fakeram7_256x32.v
SEEDS      := 1 2 3

.PHONY: all four-state mutants clean

all:
	@mkdir -p $(BUILD)
	@$(VERILATOR) $(VFLAGS) --top-module tb_blkbuf tb_blkbuf.sv $(BLKBUF_RTL) -Mdir $(BUILD)/obj \
	  > $(BUILD)/build.log 2>&1 || { tail $(BUILD)/build.log; exit 1; }
	@set -e; for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtb_blkbuf +seed=$$seed > $(BUILD)/sim_$$seed.log \
	    || { grep -v '^-' $(BUILD)/sim_$$seed.log; exit 1; }; \
	  grep 'blkbuf seed' $(BUILD)/sim_$$seed.log; \
	done

# -----------------------------------------------------------------------------
# Four-state run: unknown power-up state must settle through the reset
# -----------------------------------------------------------------------------
four-state:
	@mkdir -p $(BUILD)
	@$(IVERILOG) -g2012 -o $(BUILD)/blkbuf.vvp $(BLKBUF_RTL) tb_blkbuf.sv 2> $(BUILD)/iverilog.log \
	  || { cat $(BUILD)/iverilog.log; exit 1; }
	@$(VVP) -n $(BUILD)/blkbuf.vvp +seed=1 > $(BUILD)/four_state.log \
	  || { grep -v '^-' $(BUILD)/four_state.log; exit 1; }
	@grep 'blkbuf seed' $(BUILD)/four_state.log

# -----------------------------------------------------------------------------
# Mutants: the bench must fail on each copy
# -----------------------------------------------------------------------------
# follow: the next head's flags come from the head slot, not the slot after it.
# last: a head that stays loses its last flag. overflow: the queue takes a
# fifth word. order: a completed window is read before an older one that
# waits. clear: a clear leaves the queue's words in place.
MUTANTS       := follow last overflow order clear

follow_SED    := s/if (head_select\[(s + DEPTH - 1) % DEPTH\])/if (head_select[s])/
follow_SEEN   := out_word
last_SED      := s/stay_flags = {head_first, head_last};/stay_flags = {head_first, 1'b0};/
last_SEEN     := rd_ready 0, model 1
overflow_SED  := s/if (push && kept == 3'(DEPTH)) begin/if (push \&\& kept == 3'(DEPTH + 1)) begin/
overflow_SEEN := rd_ready 0, model 1
order_SED     := s/if (!full\[!write_region\])/if (1'b1)/
order_SEEN    := rd_drift
clear_SED     := s/if (!unit_rst_n || clear) begin/if (!unit_rst_n) begin/
clear_SEEN    := rd_ready 1, model 0

mutants: $(addprefix mutant-,$(MUTANTS))

.PHONY: $(addprefix mutant-,$(MUTANTS))

$(addprefix mutant-,$(MUTANTS)): mutant-%:
	@rm -rf $(BUILD)/mutant-$*
	@mkdir -p $(BUILD)/mutant-$*/rtl
	@cp $(RTL)/fde_pkg.sv $(RTL)/fde_ram_256x32.sv $(BUILD)/mutant-$*/rtl
	@sed "$($*_SED)" $(RTL)/fde_block_buffer.sv > $(BUILD)/mutant-$*/rtl/fde_block_buffer.sv
	@test "$$(diff $(RTL)/fde_block_buffer.sv $(BUILD)/mutant-$*/rtl/fde_block_buffer.sv | grep -c '^>')" = 1
	@$(PYTHON) $(ROOT)/scripts/expect_failure.py "BLKBUF FAIL" "$($*_SEEN)" -- \
	  $(MAKE) --no-print-directory RTL=$(BUILD)/mutant-$*/rtl BUILD=$(BUILD)/mutant-$* SEEDS=1 all

clean:
	rm -rf $(BUILD)
