# ============================================================================
# eco.mk    Release 1.1: the schedule loop end, as an ECO on release 1.0
# ============================================================================
# Release 1.0's RTL, bench, model, flow scripts and constraints stay as they
# are. The patches below are applied to a copy under build/, which is
# synthesized, and the layout change is made on 1.0's routed database.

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

include eco/checks.mk
