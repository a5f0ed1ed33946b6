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

# ----------------------------------------------------------------------------
# Checks of the ECO's own steps on bad inputs
# ----------------------------------------------------------------------------

# The changed-path report must refuse the routed ECO timed against a core
# clock of 850 ps, and name trig_out; this target passes only when it does.
ECO_BAD_DIR := $(ECO_LAYOUT_DIR)/bad

.PHONY: eco-check-bad-timing eco-check-bad-layers eco-check-bad-change

eco-check-bad-timing: eco-final
	@mkdir -p $(ECO_BAD_DIR)
	sed -f tests/cases/eco_period_850.sed $(FUNC_SDC) > $(ECO_BAD_DIR)/period_850.sdc
	@! cmp -s $(FUNC_SDC) $(ECO_BAD_DIR)/period_850.sdc || { echo "eco_period_850.sed changed nothing"; exit 1; }
	@if env FLOW_BUILD=$(abspath $(ECO_LAYOUT_DIR)) FLOW_SDC=$(abspath $(ECO_BAD_DIR)/period_850.sdc) \
			ECO_TIMING_STAGE=final ECO_TIMING_CORNER=SS ECO_TIMING_NAME=timing_bad \
			$(LAYOUT) eco/timing.tcl > $(ECO_BAD_DIR)/timing.log 2>&1; then \
		echo "the changed-path report passed a missed path"; exit 1; \
	elif grep -q '^trig_out .*MISSED$$' $(ECO_LAYOUT_DIR)/reports/timing_bad.txt; then \
		grep MISSED $(ECO_LAYOUT_DIR)/reports/timing_bad.txt; \
		echo "the changed-path report refused the missed path, as it must"; \
	else \
		tail -5 $(ECO_BAD_DIR)/timing.log; exit 1; \
	fi

# The route stage must refuse a change that touches a net with wiring on V4
# or above, here the capture source taken at its flop's own net; this target
# passes only when it names that net.
eco-check-bad-layers: $(ECO_LAYOUT_DIR)/start.odb
	@mkdir -p $(ECO_BAD_DIR)/layers/reports
	sed -f tests/cases/eco_source_m5.sed eco/change_list.tcl > $(ECO_BAD_DIR)/layers/change_list.tcl
	@! cmp -s eco/change_list.tcl $(ECO_BAD_DIR)/layers/change_list.tcl || { echo "eco_source_m5.sed changed nothing"; exit 1; }
	ln -sfn $(abspath $(ECO_LAYOUT_DIR)/start.odb) $(ECO_BAD_DIR)/layers/start.odb
	env FLOW_BUILD=$(abspath $(ECO_BAD_DIR)/layers) ECO_CHANGE_LIST=$(abspath $(ECO_BAD_DIR)/layers/change_list.tcl) \
		$(LAYOUT) eco/change.tcl > $(ECO_BAD_DIR)/layers/change.log 2>&1 || { tail -5 $(ECO_BAD_DIR)/layers/change.log; exit 1; }
	@if env FLOW_BUILD=$(abspath $(ECO_BAD_DIR)/layers) $(LAYOUT) eco/route.tcl > $(ECO_BAD_DIR)/layers/route.log 2>&1; then \
		echo "the route stage passed a touched net on M5"; exit 1; \
	elif grep -q '^route: touched nets with wiring on V4 or above: .*_09265_' $(ECO_BAD_DIR)/layers/route.log; then \
		grep '^route: touched' $(ECO_BAD_DIR)/layers/route.log; \
		echo "the route stage refused the touched net on M5, as it must"; \
	else \
		tail -5 $(ECO_BAD_DIR)/layers/route.log; exit 1; \
	fi

# The change stage must refuse a change list that leaves an input of a used
# spare on its tie net; this target passes only when it names that input.
eco-check-bad-change: $(ECO_LAYOUT_DIR)/start.odb
	@mkdir -p $(ECO_BAD_DIR)/change/reports
	sed -f tests/cases/eco_input_left.sed eco/change_list.tcl > $(ECO_BAD_DIR)/change/change_list.tcl
	@! cmp -s eco/change_list.tcl $(ECO_BAD_DIR)/change/change_list.tcl || { echo "eco_input_left.sed changed nothing"; exit 1; }
	ln -sfn $(abspath $(ECO_LAYOUT_DIR)/start.odb) $(ECO_BAD_DIR)/change/start.odb
	@if env FLOW_BUILD=$(abspath $(ECO_BAD_DIR)/change) ECO_CHANGE_LIST=$(abspath $(ECO_BAD_DIR)/change/change_list.tcl) \
			$(LAYOUT) eco/change.tcl > $(ECO_BAD_DIR)/change/change.log 2>&1; then \
		echo "the change stage passed a spare input left on its tie"; exit 1; \
	elif grep -q '^change: spare_3_2_10/A2 is left on spare_3_2_tie' $(ECO_BAD_DIR)/change/change.log; then \
		grep '^change: ' $(ECO_BAD_DIR)/change/change.log | grep -v 'last gate\|spare gates'; \
		echo "the change stage refused the spare input left on its tie, as it must"; \
	else \
		tail -5 $(ECO_BAD_DIR)/change/change.log; exit 1; \
	fi
