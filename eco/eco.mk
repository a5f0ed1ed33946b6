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
ECO_COPIED   := $(RTL) tb/whitney_gmp_tb.sv $(sort $(wildcard model/*.py model/tests/*.py tests/cases/*.hex))
ECO_RTL      := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/whitney_gmp.v

.PHONY: eco-sources eco-synth eco-model

eco-sources: $(ECO_SRC)/applied

# The patched model's unit tests, the committed case vectors among them
eco-model: eco-sources
	cd $(ECO_SRC) && python3 -m unittest discover -s model/tests -t .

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

# ----------------------------------------------------------------------------
# Layout change on release 1.2.1's routed database
# ----------------------------------------------------------------------------

ECO_LAYOUT := $(ECO_DIR)/layout
ECO_COMMON := $(call hash,eco/change_list.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC))

# New masks fit only the base layers that were released, so the rebuilt
# start must be release 1.2's final DEF (run R6) before anything is changed.
RELEASED_BASE_MD5 := fb3807edde114c00eeea6ba6ce2181e2
base_check = test "$$(md5sum < $(1) | cut -d ' ' -f 1)" = $(RELEASED_BASE_MD5) \
             || { echo "$(1) is not release 1.2's final DEF (MD5 $(RELEASED_BASE_MD5))"; exit 1; }

.PHONY: eco-layout eco-check-bad-base

eco-layout: $(ECO_LAYOUT)/eco.odb

$(ECO_LAYOUT)/start.odb: $(call hash,$(LAYOUT_DIR)/final.odb)
	@$(call base_check,$(LAYOUT_DIR)/final.def)
	@mkdir -p $(ECO_LAYOUT)/reports
	cp $(LAYOUT_DIR)/final.odb $@
	cp $(LAYOUT_DIR)/reports/scan_chains.txt $(ECO_LAYOUT)/reports/scan_chains.txt

# The comparison must refuse a base DEF with one cell moved by a site; this
# target passes only when it does.
eco-check-bad-base: $(LAYOUT_DIR)/final.odb
	sed -f tests/cases/eco_base_moved.sed $(LAYOUT_DIR)/final.def > $(LAYOUT_DIR)/eco_base_moved.def
	@! cmp -s $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/eco_base_moved.def || { echo "eco_base_moved.sed changed nothing"; exit 1; }
	@if ( $(call base_check,$(LAYOUT_DIR)/eco_base_moved.def) ) > $(LAYOUT_DIR)/reports/eco_base_moved.txt 2>&1; then \
		echo "the base comparison passed a moved cell"; exit 1; \
	else \
		cat $(LAYOUT_DIR)/reports/eco_base_moved.txt; \
		echo "the base comparison refused the moved cell, as it must"; \
	fi

# $(call eco_stage,NAME,INPUTS,OUTPUT)
define eco_stage
$(ECO_LAYOUT)/$(3): $(call hash,$(2) eco/$(1).tcl) $(ECO_COMMON)
	@echo "== eco $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(ECO_LAYOUT)/reports/$(1).time \
		env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) $(LAYOUT) eco/$(1).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(ECO_LAYOUT)/$(1).log | tail -20; exit 1; }
	@cat $(ECO_LAYOUT)/reports/$(1).time
endef

# The own checks run 1.2.1's rules on the ECO's folder, where the stages
# below would name other files.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))

# Spares joined to the changed registers; change.def and the touched-net
# list come with change.odb.
$(eval $(call eco_stage,change,$(ECO_LAYOUT)/start.odb,change.odb))

# The change is accepted only when its paths meet at SS and FF, each corner
# in a session of its own, before anything is routed.
ECO_TIMING = env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) ECO_TIMING_STAGE=$(1) ECO_TIMING_CORNER=$(2) \
             $(LAYOUT) eco/timing.tcl > $(ECO_LAYOUT)/timing_$(1)_$(2).log 2>&1 \
             || { grep -E "Error|ERROR|^[a-z_]+: " $(ECO_LAYOUT)/timing_$(1)_$(2).log | tail -20; exit 1; }

define eco_timing_change
$(ECO_LAYOUT)/reports/timing_change_$(1).txt: $(call hash,$(ECO_LAYOUT)/change.odb eco/timing.tcl)
	@$$(call ECO_TIMING,change,$(1))
	@head -5 $$@
endef
$(foreach corner,SS FF,$(eval $(call eco_timing_change,$(corner))))

$(eval $(call eco_stage,route,$(ECO_LAYOUT)/change.odb $(ECO_LAYOUT)/reports/timing_change_SS.txt \
	$(ECO_LAYOUT)/reports/timing_change_FF.txt,route.def))

$(ECO_LAYOUT)/eco.def: $(call hash,$(ECO_LAYOUT)/route.def eco/splice.py)
	python3 eco/splice.py $(ECO_LAYOUT)/change.def $(ECO_LAYOUT)/route.def $(ECO_LAYOUT)/reports/change_nets.txt $@

$(eval $(call eco_stage,assemble,$(ECO_LAYOUT)/eco.def,eco.odb))

endif

include eco/checks.mk
