# ============================================================================
# eco.mk    Release 1.3, a metal-only ECO on release 1.2.1
# ============================================================================
# Release 1.2.1's RTL, bench, model, flow scripts and constraints stay as
# they are. The patches below are applied to a copy under build/, which is
# synthesized, and the layout change is made on 1.2.1's routed database with
# the spare cells alone.

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED   := $(RTL) tb/whitney_gmp_tb.sv $(sort $(wildcard model/*.py model/tests/*.py))
ECO_RTL      := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/whitney_gmp.v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/applied

# The copy is made anew whenever a copied file or a patch changes.
$(ECO_SRC)/applied: $(call hash,$(ECO_COPIED) $(wildcard $(ECO_PATCHES)))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(wildcard $(ECO_PATCHES)); do \
		patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@echo "patched copy in $(ECO_SRC): $(notdir $(wildcard $(ECO_PATCHES)))"
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied $(call hash,$(SYNTH_SCRIPT) $(FUNC_SDC))
	@mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(ECO_SYNTH) $(FUNC_SDC) $(THREADS) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Bench refusals on the patched copy
# ----------------------------------------------------------------------------

# The patched bench must refuse a decode of code 62 for 63, a code 63 that
# leaves out one injection class, and one that reads bit 0 of event 18 alone.
ECO_BAD_BENCH ?= eco_code62:event_counters:trigger eco_class_missing:frame_capture:trigger \
                 eco_sh_bit0:gmp_pkg:trigger

.PHONY: eco-check-bad-bench

eco-check-bad-bench: eco-sources
	@test -n "$(ECO_BAD_BENCH)" || { echo "eco-check-bad-bench: no refusal listed"; exit 1; }
	@$(MAKE) --no-print-directory RTL="$(ECO_RTL)" BAD_BENCH="$(ECO_BAD_BENCH)" \
		BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb/whitney_gmp_tb.sv BENCH_DIR=$(ECO_DIR)/sim/bench \
		check-bad-bench
