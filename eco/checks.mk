# ============================================================================
# checks.mk    Release 1.2.1's own checks on the ECO's database
# ============================================================================

ECO_LAYOUT_DIR ?= $(ECO_LAYOUT)
ECO_DB         ?= $(ECO_LAYOUT_DIR)/eco.odb
ECO_GDS_DIR    := $(ECO_DIR)/final
ECO_VIEW_DIR   := $(ECO_DIR)/views
ECO_SIM_DIR    := $(ECO_DIR)/sim
ECO_FINAL_V    := $(ECO_LAYOUT_DIR)/final.v

# Stages ahead of eco.odb
ECO_BARRED     := $(addprefix flow/,$(addsuffix .tcl,floorplan pdn scan_insert place_global spare_cells scan_stitch \
                  place_detail cts route_global route_detail route_eco))

# 1.2.1's rules on the ECO's folders. The ECO's folder holds no stage ahead
# of eco.odb, so make takes eco.odb and the tree stage as they stand (-o);
# 1.2.1's chain would otherwise remake them. Every check reads the final
# stage, the only one the ECO has, and the chain report copied with the
# start, since no flop is added.
ECO_MAKE    = $(MAKE) --no-print-directory -o $(ECO_DB) -o $(ECO_LAYOUT_DIR)/cts.odb \
              LAYOUT_DIR=$(ECO_LAYOUT_DIR) GDS_DIR=$(ECO_GDS_DIR) VIEW_DIR=$(ECO_VIEW_DIR) SIM_DIR=$(ECO_SIM_DIR) \
              SCAN_NETLIST=$(ECO_FINAL_V) XCHECK_NETLIST=$(ECO_FINAL_V) \
              CLOCK_STAGE=final CLOCK_BAD_STAGE=final MEASURE_STAGE=final MEASURE_BAD_STAGE=final \
              CHECK_STAGE=final PIN_PLAN_STAGE=final

# The patched copy of the RTL and bench, for the checks that simulate them.
# Only these targets get it: RTL= on every sub-make would point the copy's
# own rule at itself.
ECO_SOURCES = RTL="$(ECO_RTL)" XCHECK_PATCHED=$(ECO_SRC)/rtl/axi_lite_slave.sv \
              BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb/whitney_gmp_tb.sv

ECO_LAYOUT_CHECKS := clock-report check-bad-clocks scan-shift check-bad-scan check-bad-scan-order \
                     measures check-bad-measures hold-buffers check-bad-hold-buffers \
                     check-handoff-sdc check-bad-handoff-sdc check-timing-model check-bad-timing-model \
                     check-pin-plan check-bad-pin-plan check check-bad-floorplan

.PHONY: eco-final eco-signoff-run eco-xcheck eco-check-bad-xcheck eco-timing $(addprefix eco-,$(ECO_LAYOUT_CHECKS))

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

# A dry run first shows that no stage ahead of eco.odb would run.
eco-final: $(ECO_DB)
	@! $(ECO_MAKE) -n final gds views 2>&1 | grep -F $(addprefix -e ,$(ECO_BARRED)) \
		|| { echo "eco-final: 1.2.1's stages would remake $(ECO_DB)"; exit 1; }
	@$(ECO_MAKE) final gds views

eco-signoff-run: eco-final eco-synth
	signoff run signoff/whitney_gmp_eco.toml --out $(BUILD)/signoff/eco_full

# The changed paths on the routed and extracted database, SS and FF
eco-timing: eco-final
	@status=0; for corner in SS FF; do \
		$(call ECO_TIMING,final,$$corner) || status=1; \
		head -5 $(ECO_LAYOUT_DIR)/reports/timing_final_$$corner.txt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

$(ECO_LAYOUT_CHECKS:%=eco-%): eco-%: eco-final
	@$(ECO_MAKE) $*

eco-xcheck: eco-final eco-sources
	@$(ECO_MAKE) $(ECO_SOURCES) xcheck

eco-check-bad-xcheck: eco-sources
	@$(ECO_MAKE) $(ECO_SOURCES) check-bad-xcheck

# Close-up of the changed region for the README: spares taken and the nets
# that the change rerouted
.PHONY: eco-picture

eco-picture: eco-final
	PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE_NETS=$(ECO_LAYOUT_DIR)/reports/change_nets.txt \
		PICTURE_FILE=doc/layout_eco_close.jpg \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1
