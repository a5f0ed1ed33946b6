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

# ----------------------------------------------------------------------------
# Layout change on release 1.0's routed database
# ----------------------------------------------------------------------------

ECO_LAYOUT := $(ECO_DIR)/layout
ECO_COMMON := $(call hash,eco/common.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC))

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT)/eco.odb

# The start is release 1.0's final database with its stitching report.
$(ECO_LAYOUT)/start.odb: $(call hash,$(LAYOUT_DIR)/final.odb)
	@mkdir -p $(ECO_LAYOUT)/reports
	cp $(LAYOUT_DIR)/final.odb $@
	cp $(LAYOUT_DIR)/reports/scan_chains.txt $(ECO_LAYOUT)/reports/scan_chains.start.txt

# $(call eco_stage,NAME,PREVIOUS,OUTPUT,INPUTS)
define eco_stage
$(ECO_LAYOUT)/$(3).odb: $(call hash,$(ECO_LAYOUT)/$(2).odb eco/$(1).tcl $(4)) $(ECO_COMMON)
	@echo "== eco $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(ECO_LAYOUT)/reports/$(1).time \
		env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) $(LAYOUT) eco/$(1).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(ECO_LAYOUT)/$(1).log | tail -20; exit 1; }
	@cat $(ECO_LAYOUT)/reports/$(1).time
endef

# The own checks run 1.0's rules on the ECO's folder, where 1.0's route_eco
# stage would name the same file.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))
$(eval $(call eco_stage,change,start,eco_change,eco/change_list.tcl))
$(eval $(call eco_stage,repair,eco_change,eco))
endif

# Layout picture of the ECO, new cells marked, whole and close up
.PHONY: eco-picture

eco-picture: eco-final
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_START=$(ECO_LAYOUT)/start_cells.txt \
		PICTURE_FILE=doc/layout_eco.jpg PICTURE_ZOOM_FILE=doc/layout_eco_close.jpg \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1

include eco/checks.mk
