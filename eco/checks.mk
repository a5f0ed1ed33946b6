# ============================================================================
# checks.mk    Release 1.0's own checks on the ECO's database
# ============================================================================

ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_DB         ?= $(ECO_LAYOUT_DIR)/eco.odb
ECO_GDS_DIR    := $(ECO_DIR)/final
ECO_VIEW_DIR   := $(ECO_DIR)/views
ECO_SIM_DIR    := $(ECO_DIR)/sim
ECO_FINAL_V    := $(ECO_LAYOUT_DIR)/final.v

# Stages ahead of eco.odb
ECO_BARRED     := $(addprefix flow/,$(addsuffix .tcl,floorplan pdn scan_insert place_global scan_stitch \
                  place_detail cts route_global route_detail route_eco))

# 1.0's rules on the ECO's folders. The ECO's folder holds no stage ahead of
# eco.odb, so make takes eco.odb as it stands (-o); 1.0's chain would
# otherwise remake it from a route.odb that is not there. Every check reads
# the final stage, the only one the ECO has.
ECO_MAKE    = $(MAKE) --no-print-directory -o $(ECO_DB) \
              LAYOUT_DIR=$(ECO_LAYOUT_DIR) GDS_DIR=$(ECO_GDS_DIR) VIEW_DIR=$(ECO_VIEW_DIR) SIM_DIR=$(ECO_SIM_DIR) \
              SCAN_NETLIST=$(ECO_FINAL_V) XCHECK_NETLIST=$(ECO_FINAL_V) \
              CLOCK_STAGE=final CLOCK_BAD_STAGE=final MEASURE_STAGE=final MEASURE_BAD_STAGE=final CHECK_STAGE=final

# The patched copy of the RTL and bench, for the checks that simulate them.
# Only these targets get it: RTL= on every sub-make would point the copy's
# own rule at itself.
ECO_SOURCES = RTL="$(ECO_RTL)" XCHECK_PATCHED=$(ECO_SRC)/rtl/axi_lite_slave.sv \
              BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB=$(ECO_SRC)/tb/whitney_gmp_tb.sv

ECO_LAYOUT_CHECKS := clock-report check-bad-clocks scan-shift check-bad-scan measures check-bad-measures \
                     hold-buffers check-bad-hold-buffers check-handoff-sdc check-bad-handoff-sdc \
                     check-timing-model check-bad-timing-model check check-bad-floorplan
ECO_SOURCE_CHECKS := check-bad-xcheck check-bad-bench

.PHONY: eco-final eco-signoff-run eco-xcheck $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_SOURCE_CHECKS))

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

# A dry run first shows that no stage ahead of eco.odb would run.
eco-final: $(ECO_DB)
	@! $(ECO_MAKE) -n final gds views 2>&1 | grep -F $(addprefix -e ,$(ECO_BARRED)) \
		|| { echo "eco-final: 1.0's stages would remake $(ECO_DB)"; exit 1; }
	@$(ECO_MAKE) final gds views

eco-signoff-run: eco-final eco-synth
	signoff run signoff/whitney_gmp_eco.toml --out $(BUILD)/signoff/eco_full

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

$(ECO_LAYOUT_CHECKS:%=eco-%): eco-%: eco-final
	@$(ECO_MAKE) $*

eco-xcheck: eco-final eco-sources
	@$(ECO_MAKE) $(ECO_SOURCES) xcheck

$(ECO_SOURCE_CHECKS:%=eco-%): eco-%: eco-sources
	@$(ECO_MAKE) $(ECO_SOURCES) $*
