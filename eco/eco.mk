# ============================================================================
# eco.mk    Release 2.3, the function side of the ECO on 2.0 and B
# ============================================================================
# rtl/, tb/, model/, the constraints and the flow stay as release 2.2 has
# them. The patches are applied to a copy in the variant's build folder
# (build/eco/src for 2.0, build/b/eco/src for B), which the ECO's design
# files and sign-off configurations name; its RTL is synthesized as the
# variant's own.

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED    := $(sort $(wildcard rtl/*.sv)) tb/whitney_gmp_tb.sv \
                 $(sort $(wildcard model/*.py model/tests/*.py tests/cases/*.hex))
ECO_RTL       := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_TB        := $(ECO_SRC)/tb/whitney_gmp_tb.sv
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH)/whitney_gmp.v
# The variant's defines, which B's capture store needs in simulation too
ECO_DEFINES   := $(addprefix -D ,$(DEFINES))

.PHONY: eco-sources eco-model eco-synth eco-errata eco-check-bad-bench eco-check-bad-extra-bench \
        eco-gate-errata

eco-sources: $(ECO_SRC)/applied

# The copy is made anew whenever a copied file or a patch changes content.
# Each patch must apply as written.
$(ECO_SRC)/applied: $(call hash,$(ECO_COPIED) $(ECO_PATCHES))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -N -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
			|| { echo "$$patch does not apply to $(ECO_SRC)"; exit 1; }; \
	done
	@echo "patched copy in $(ECO_SRC): $(notdir $(ECO_PATCHES))"
	@touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/applied ;

# The patched model's unit tests, the committed case files among them
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -m unittest discover -s model/tests -t .

# The variant's synthesis on the patched RTL. With the ECO's netlist given
# as NETLIST (make eco-gate-errata), 2.2's rule names the file instead.
eco-synth: $(ECO_NETLIST)

ifneq ($(abspath $(NETLIST)),$(abspath $(ECO_NETLIST)))
$(ECO_NETLIST): $(call hash,$(ECO_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC)) $(PERIOD_STAMP) $(VARIANT_STAMP)
	@mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(ECO_SYNTH) $(FUNC_SDC) $(THREADS) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log || true
endif

# ----------------------------------------------------------------------------
# Benches on the patched copy
# ----------------------------------------------------------------------------

ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_EXTRA_DIR  := $(ECO_DIR)/extra
ECO_EXTRA_RUNS := $(EXTRA_RUNS) errata
eco_extra_run   = $(call simulate,whitney_gmp_extra_tb,,$(ECO_DEFINES) $(EXTRA_TB) $(1) $(RTL_CELL_MODELS) $(MACRO_MODELS)) \
                  +test=$(2)

# Refusals of the mend, each recipe undoing one part of it, as
# RECIPE:MODULE:RUN. The extra bench's errata run refuses a frame start that
# loads cm_current from cm_next, cm_frame and cm_offset loaded at the frame
# start alone, and a first group decided from cm_frame as in 2.2. Its
# changes of Cm from 180 to 190 and back refuse a first boundary that sends
# next_data, which differs from first_data only when the Cm before and after
# the marker lie on either side of 190. The locked bench's trigger run,
# whose Cm is 190, refuses a first group that takes data only above 190.
ECO_BAD_EXTRA := eco_cm_current_next:gmp_positions:errata eco_pending_frame_start:gmp_positions:errata \
                 eco_first_group_cm_frame:gmp_positions:errata eco_first_next_data:gmp_positions:errata
ECO_BAD_BENCH := eco_first_data_above:gmp_positions:trigger

# The errata run, which fails on the released RTL (make errata), must pass
# on the patched RTL.
eco-errata: $(ECO_SRC)/applied $(RTL_CELL_MODELS)
	@mkdir -p $(ECO_EXTRA_DIR)
	@$(call eco_extra_run,$(ECO_RTL),errata) > $(ECO_EXTRA_DIR)/errata.log 2>&1; \
	grep '^ERROR' $(ECO_EXTRA_DIR)/errata.log; \
	if grep -q '^BENCH PASS' $(ECO_EXTRA_DIR)/errata.log; then \
		grep '^test errata done' $(ECO_EXTRA_DIR)/errata.log; \
		echo "the extra bench passed the patched RTL in +test=errata"; \
	else \
		tail -3 $(ECO_EXTRA_DIR)/errata.log; \
		echo "the extra bench failed the patched RTL in +test=errata"; exit 1; \
	fi

# 2.2's refusals on the patched copy, with the patched bench, and those of
# the mend
ECO_BENCH_MAKE = $(MAKE) --no-print-directory RTL="$(ECO_RTL)" BENCH_RTL_DIR=$(ECO_SRC)/rtl

eco-check-bad-bench: $(ECO_SRC)/applied
	@$(ECO_BENCH_MAKE) BENCH_TB="$(ECO_DEFINES) $(ECO_TB)" BENCH_DIR=$(ECO_BENCH_DIR) \
		BAD_BENCH="$(BAD_BENCH) $(ECO_BAD_BENCH)" check-bad-bench

# The extra bench's five runs, errata among them, pass on the patched RTL,
# and 2.2's refusals and those of the mend are refused.
eco-check-bad-extra-bench: $(ECO_SRC)/applied
	@$(ECO_BENCH_MAKE) EXTRA_TB="$(ECO_DEFINES) $(EXTRA_TB)" EXTRA_DIR=$(ECO_EXTRA_DIR) EXTRA_RUNS="$(ECO_EXTRA_RUNS)" \
		BAD_EXTRA="$(BAD_EXTRA) $(ECO_BAD_EXTRA)" check-bad-extra-bench

# The extra bench's errata run on a gate netlist, on the kit's cell models:
# make eco-gate-errata NETLIST=FILE
ECO_GATE_DIR := $(ECO_DIR)/gate

eco-gate-errata: $(CELL_COPIES) | $(BUILD)
	@test "$(origin NETLIST)" != file || { echo "eco-gate-errata: name the netlist, NETLIST=FILE"; exit 1; }
	@test -f $(NETLIST) || { echo "eco-gate-errata: no $(NETLIST)"; exit 1; }
	@mkdir -p $(ECO_GATE_DIR)
	@log=$(ECO_GATE_DIR)/errata_$(subst /,_,$(basename $(NETLIST))).log; \
	/usr/bin/time -f "eco-gate-errata: %e s, %M kB" -o $$log.time \
		$(call simulate_gates,whitney_gmp_extra_tb,,$(EXTRA_TB) $(NETLIST) $(GATE_MODELS)) +test=errata > $$log 2>&1; \
	grep '^ERROR' $$log; \
	cat $$log.time; \
	if grep -q '^BENCH PASS' $$log; then \
		grep '^test errata done' $$log; \
		echo "the extra bench passed $(NETLIST) in +test=errata"; \
	else \
		tail -3 $$log; \
		echo "the extra bench failed $(NETLIST) in +test=errata"; exit 1; \
	fi

include eco/layout.mk
