# ============================================================================
# Makefile    Synthesis, floorplan, placement and checks of whitney_gmp
# ============================================================================

# B's layout runs on seven threads of its own cores, so that it can go beside
# 2.0's and repeats exactly at that count.
ifeq ($(VARIANT),b)
THREADS ?= 7
CPUS    ?= 8-14
endif

include tools/tools.mk

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# Release 2.0's block (base) and derivative B share one RTL. B's design file
# adds the 256 x 128 wrapper, the define that selects it and its own macros.
# Each variant builds in a folder of its own and names its hand-off files
# after its sign-off level; both keep the cell name whitney_gmp.
VARIANT ?= base
ifeq ($(VARIANT),base)
DESIGN  := design.json
BUILD   := build
LEVEL   := whitney_gmp
else ifeq ($(VARIANT),b)
DESIGN  := design_b.json
BUILD   := build/b
LEVEL   := whitney_gmp_b
else
$(error VARIANT is base or b, not $(VARIANT))
endif

# $(call design_list,KEY[,FILE]): a list of the variant's design file, or of FILE
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' \
                  $(or $(2),$(DESIGN)) $(1))
RTL     ?= $(call design_list,files)
DEFINES := $(call design_list,defines)
MACROS  := $(call design_list,macros)
$(if $(strip $(RTL)),,$(error no sources in $(DESIGN)))
$(if $(strip $(MACROS)),,$(error no macros in $(DESIGN)))

SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
HASH_DIR    := $(BUILD)/hash
NETLIST     := $(SYNTH_DIR)/whitney_gmp.v
FUNC_SDC    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc

export FLOW_VARIANT   = $(VARIANT)
export FLOW_MACROS    = $(MACROS)
export FLOW_DEFINES   = $(DEFINES)
export FLOW_BUILD     = $(abspath $(LAYOUT_DIR))
export FLOW_SDC       = $(abspath $(FUNC_SDC))
export FLOW_SHIFT_SDC = $(abspath $(SHIFT_SDC))
export FLOW_NETLIST   = $(abspath $(NETLIST))
export FLOW_HOME     ?= /opt/orfs/flow
export FLOW_THREADS   = $(THREADS)

# ----------------------------------------------------------------------------
# Grades
# ----------------------------------------------------------------------------

# One layout serves two speed grades, each with a sign-off configuration of
# its name: whitney_gmp at 1.0 GHz and whitney_gmp_1100mhz at 1.1 GHz. The
# constraints read the core period in ps from CORE_PERIOD_PS, which each
# configuration sets in its func mode's vars and the build reads from there.
# Synthesis and layout work at the faster grade's period; the hand-off views
# and the checks that depend on the period take GRADE.
grade_period    = $(or $(shell sed -n 's/^vars *= *{ *CORE_PERIOD_PS *= *"\([0-9.]*\)" *}/\1/p' signoff/$(1).toml 2>/dev/null), \
                       $(error no CORE_PERIOD_PS in signoff/$(1).toml))
IMPL_PERIOD_PS := $(call grade_period,whitney_gmp_1100mhz)
GRADE          ?= $(LEVEL)
GRADE_PERIOD_PS := $(call grade_period,$(GRADE))
export CORE_PERIOD_PS = $(IMPL_PERIOD_PS)

.PHONY: synth floorplan place netlist equiv check check-bad-floorplan early picture ci signoff clean-layout FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when its file's content changes, so a stage
# reruns on changed content, not on a newer date.
hash = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))

$(HASH_DIR)/%.sha256: % FORCE | $(BUILD)
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

# build/ is made by hand as a link to a cache folder, or is a plain folder in
# a fresh checkout, so that CI starts empty.
$(BUILD):
	@if [ -L $@ ]; then mkdir -p "$$(readlink $@)"; else mkdir -p $@; fi

# The implementation period, as a file rewritten only when it changes
PERIOD_STAMP := $(HASH_DIR)/period_ps.txt

$(PERIOD_STAMP): FORCE | $(BUILD)
	@mkdir -p $(dir $@)
	@echo $(IMPL_PERIOD_PS) | cmp -s - $@ 2>/dev/null || echo $(IMPL_PERIOD_PS) > $@

# The variant, its macros and defines, likewise
VARIANT_STAMP := $(HASH_DIR)/variant.txt
VARIANT_TEXT   = $(VARIANT): $(MACROS): $(DEFINES): $(FLOW_CAPTURE_PLAN)

$(VARIANT_STAMP): FORCE | $(BUILD)
	@mkdir -p $(dir $@)
	@echo "$(VARIANT_TEXT)" | cmp -s - $@ 2>/dev/null || echo "$(VARIANT_TEXT)" > $@

FLOW_COMMON := $(call hash,flow/load.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)) $(PERIOD_STAMP) $(VARIANT_STAMP)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(call hash,$(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC)) $(PERIOD_STAMP) $(VARIANT_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage name, previous checkpoint, own checkpoint where it is not the name,
# script where it is not the name's
define stage
$(LAYOUT_DIR)/$(or $(3),$(1)).odb: $(2) $(call hash,flow/$(or $(4),$(1)).tcl) $(FLOW_COMMON)
	@mkdir -p $(LAYOUT_DIR)/reports
	@echo "== $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(LAYOUT_DIR)/reports/$(1).time \
		$(LAYOUT) flow/$(or $(4),$(1)).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(LAYOUT_DIR)/$(1).log | tail -20; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(1).time
endef

# B's floorplan reads 2.0's outline and pins from its start plan.
START_PLAN_B := signoff/pin_plan_b.def
ifeq ($(VARIANT),b)
$(eval $(call stage,floorplan,$(call hash,$(NETLIST) $(START_PLAN_B)),,floorplan_b))
else
$(eval $(call stage,floorplan,$(call hash,$(NETLIST))))
endif
$(eval $(call stage,pdn,$(call hash,$(LAYOUT_DIR)/floorplan.odb)))
$(eval $(call stage,scan_insert,$(call hash,$(LAYOUT_DIR)/pdn.odb)))
$(eval $(call stage,place_global,$(call hash,$(LAYOUT_DIR)/scan_insert.odb)))
$(eval $(call stage,spare_cells,$(call hash,$(LAYOUT_DIR)/place_global.odb)))
$(eval $(call stage,scan_stitch,$(call hash,$(LAYOUT_DIR)/spare_cells.odb)))
$(eval $(call stage,place_detail,$(call hash,$(LAYOUT_DIR)/scan_stitch.odb)))
$(eval $(call stage,cts,$(call hash,$(LAYOUT_DIR)/place_detail.odb)))
$(LAYOUT_DIR)/cts.odb: $(call hash,flow/scan_order.tcl)
$(eval $(call stage,route_global,$(call hash,$(LAYOUT_DIR)/cts.odb)))
$(eval $(call stage,route_detail,$(call hash,$(LAYOUT_DIR)/route_global.odb),route))
$(eval $(call stage,route_eco,$(call hash,$(LAYOUT_DIR)/route.odb),eco))
$(eval $(call stage,finish,$(call hash,$(LAYOUT_DIR)/eco.odb),final))

# Clock trees at the slow and fast corner, one session each, with the egress
# window and the duty bound taken at the grade's period. The reports carry
# the grade's name, so that two grades' lists can run on one layout at once.
CLOCK_REPORT = $(LAYOUT) scripts/clock_report.tcl

.PHONY: clock-report check-bad-clocks check-bad-tx-duty

# The routed database is read with its extracted parasitics
CLOCK_STAGE ?= final
CLOCK_SPEF   = $(if $(filter final,$(CLOCK_STAGE)),CLOCK_SPEF=$(abspath $(LAYOUT_DIR)/final.spef))

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@status=0; for corner in slow fast; do \
		CLOCK_DB=$(abspath $<) CLOCK_CORNER=$$corner $(CLOCK_SPEF) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(CLOCK_REPORT) \
			> $(LAYOUT_DIR)/reports/clock_$(CLOCK_STAGE)_$(GRADE)_$$corner.log 2>&1 || status=1; \
		sed -n '/^Clock report/,$$p' $(LAYOUT_DIR)/reports/clock_$(CLOCK_STAGE)_$(GRADE)_$$corner.log; \
	done; exit $$status

# The report must refuse a tree with one rx capture flop clocked late; this
# target passes only when it does. The case script reads the stage named by
# CLOCK_BAD_STAGE from the environment.
export CLOCK_BAD_STAGE ?= cts

check-bad-clocks: $(LAYOUT_DIR)/$(CLOCK_BAD_STAGE).odb
	$(LAYOUT) tests/cases/clock_late_capture.tcl > $(LAYOUT_DIR)/clock_late_capture.log 2>&1
	@if CLOCK_DB=$(abspath $(LAYOUT_DIR)/clock_late_capture.odb) CLOCK_CORNER=slow $(CLOCK_REPORT) \
			> $(LAYOUT_DIR)/reports/clock_bad.log 2>&1; then \
		echo "clock_report passed a late capture flop"; exit 1; \
	elif grep -q '^rx_clk0 skew .*MISSED' $(LAYOUT_DIR)/reports/clock_bad.log; then \
		grep MISSED $(LAYOUT_DIR)/reports/clock_bad.log; \
		echo "clock_report refused the late capture flop, as it must"; \
	else \
		tail -5 $(LAYOUT_DIR)/reports/clock_bad.log; exit 1; \
	fi

# Hold buffers of the final database by cause
HOLD_BUFFERS = $(LAYOUT) scripts/hold_buffers.tcl

.PHONY: hold-buffers check-bad-hold-buffers

hold-buffers: $(LAYOUT_DIR)/final.odb
	@HOLD_DB=$(abspath $<) HOLD_REPORT=$(abspath $(LAYOUT_DIR)/reports/hold_buffers.txt) $(HOLD_BUFFERS) \
		> $(LAYOUT_DIR)/reports/hold_buffers.log 2>&1; status=$$?; \
	sed -n '/^Hold buffers/,$$p' $(LAYOUT_DIR)/reports/hold_buffers.log; exit $$status

# The count must refuse a hold buffer between an egress flop and its output
# buffer; this target passes only when it does and names that buffer.
check-bad-hold-buffers: $(LAYOUT_DIR)/final.odb
	$(LAYOUT) tests/cases/egress_hold_buffer.tcl > $(LAYOUT_DIR)/egress_hold_buffer.log 2>&1
	@buffer=$$(sed -n 's/^egress_hold_buffer: \(hold[0-9]*\) .*/\1/p' $(LAYOUT_DIR)/egress_hold_buffer.log); \
	if [ -z "$$buffer" ]; then \
		tail -5 $(LAYOUT_DIR)/egress_hold_buffer.log; exit 1; \
	elif HOLD_DB=$(abspath $(LAYOUT_DIR)/egress_hold_buffer.odb) $(HOLD_BUFFERS) \
			> $(LAYOUT_DIR)/reports/hold_buffers_bad.log 2>&1; then \
		echo "hold_buffers passed a hold buffer on an egress path"; exit 1; \
	elif grep -q '^egress .*MISSED' $(LAYOUT_DIR)/reports/hold_buffers_bad.log \
			&& grep -q "^  $$buffer " $(LAYOUT_DIR)/reports/hold_buffers_bad.log; then \
		grep -E "^egress |^  $$buffer " $(LAYOUT_DIR)/reports/hold_buffers_bad.log; \
		echo "hold_buffers refused the egress hold buffer $$buffer, as it must"; \
	else \
		tail -5 $(LAYOUT_DIR)/reports/hold_buffers_bad.log; exit 1; \
	fi

# The report must refuse a forwarded clock on hold buffers, whose falling
# edge lags; this target passes only when lane 1 misses the duty bound at SS
# and lane 0 still meets it.
check-bad-tx-duty: $(LAYOUT_DIR)/final.odb
	$(LAYOUT) tests/cases/tx_clock_duty.tcl > $(LAYOUT_DIR)/tx_clock_duty.log 2>&1
	@if CLOCK_DB=$(abspath $(LAYOUT_DIR)/tx_clock_duty.odb) CLOCK_CORNER=slow \
			CLOCK_SPEF=$(abspath $(LAYOUT_DIR)/final.spef) $(CLOCK_REPORT) \
			> $(LAYOUT_DIR)/reports/clock_tx_duty_bad.log 2>&1; then \
		echo "clock_report passed a forwarded clock on hold buffers"; exit 1; \
	elif grep -q '^tx_clk1 added duty distortion .*MISSED' $(LAYOUT_DIR)/reports/clock_tx_duty_bad.log \
			&& grep -q '^tx_clk0 added duty distortion .* met ' $(LAYOUT_DIR)/reports/clock_tx_duty_bad.log; then \
		grep 'duty distortion' $(LAYOUT_DIR)/reports/clock_tx_duty_bad.log; \
		echo "clock_report refused the forwarded clock on hold buffers, as it must"; \
	else \
		tail -5 $(LAYOUT_DIR)/reports/clock_tx_duty_bad.log; exit 1; \
	fi

# Near-failing func paths of a stage by class, at SS, for the run records:
# make path-classes CLASS_STAGE=cts
CLASS_STAGE ?= final
CLASS_SPEF   = $(if $(filter final,$(CLASS_STAGE)),CLASS_SPEF=$(abspath $(LAYOUT_DIR)/final.spef))

.PHONY: path-classes

path-classes: $(LAYOUT_DIR)/$(CLASS_STAGE).odb
	@CLASS_DB=$(abspath $<) CLASS_CORNER=SS $(CLASS_SPEF) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(LAYOUT) scripts/path_classes.tcl \
		> $(LAYOUT_DIR)/reports/path_classes_$(CLASS_STAGE)_$(GRADE).txt 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/reports/path_classes_$(CLASS_STAGE)_$(GRADE).txt; exit 1; }
	@sed -n '/^Path classes/,$$p' $(LAYOUT_DIR)/reports/path_classes_$(CLASS_STAGE)_$(GRADE).txt

# Rise and fall at each egress lane leaf and the lane's worst window paths
# with their shared delay and reconvergence credit, at SS and FF, for the
# run records: make lane-feed
.PHONY: lane-feed

lane-feed: $(LAYOUT_DIR)/final.odb
	@for corner in SS FF; do \
		FEED_DB=$(abspath $<) FEED_SPEF=$(abspath $(LAYOUT_DIR)/final.spef) FEED_CORNER=$$corner CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
			$(LAYOUT) scripts/lane_feed.tcl > $(LAYOUT_DIR)/reports/lane_feed_$(GRADE)_$$corner.txt 2>&1 \
			|| { tail -5 $(LAYOUT_DIR)/reports/lane_feed_$(GRADE)_$$corner.txt; exit 1; }; \
		sed -n '/^Lane feed/,$$p' $(LAYOUT_DIR)/reports/lane_feed_$(GRADE)_$$corner.txt; \
	done

floorplan: $(LAYOUT_DIR)/pdn.odb

place: $(LAYOUT_DIR)/place_detail.odb
	@tail -4 $(LAYOUT_DIR)/reports/place_detail.timing.txt

.PHONY: route final gds views

route: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/reports/route_global.congestion.png
	@grep -h "^route_global: overflow\|^route_detail: " $(LAYOUT_DIR)/route_global.log $(LAYOUT_DIR)/route_detail.log

# Congestion map of the global route
$(LAYOUT_DIR)/reports/route_global.congestion.png: $(LAYOUT_DIR)/route_global.odb flow/route_picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/route_global.def PICTURE_GCELLS=$(LAYOUT_DIR)/route_global.gcells PICTURE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl > $(LAYOUT_DIR)/route_picture.log 2>&1

final: $(LAYOUT_DIR)/final.odb
	@tail -4 $(LAYOUT_DIR)/reports/final.timing.txt

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

GDS_DIR      := $(BUILD)/final
VIEW_DIR     := $(BUILD)/views
VIEW_MODES   := func shift
VIEW_CORNERS := SS TT FF
VIEW_SCENES  := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
# Netlist, parasitics and abstract serve both grades; the constraints and
# timing models of each mode and corner are the grade's, named by it.
VIEWS        := $(addprefix $(VIEW_DIR)/$(LEVEL),.lef .v .spef) \
                $(addprefix $(VIEW_DIR)/$(GRADE)_,$(VIEW_SCENES:%=%.sdc) $(VIEW_SCENES:%=%.lib))
# $(call scene_of,MODE_CORNER)
scene_of      = VIEW_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1))) \
                VIEW_NAME=$(GRADE)_$(1) CORE_PERIOD_PS=$(GRADE_PERIOD_PS)

gds: $(GDS_DIR)/$(LEVEL).gds

$(GDS_DIR)/$(LEVEL).gds: $(call hash,$(LAYOUT_DIR)/final.odb flow/stream.py) $(VARIANT_STAMP)
	@mkdir -p $(GDS_DIR)
	klayout -zz -r flow/stream.py -rd def=$(LAYOUT_DIR)/final.def -rd gds=$@ -rd top=whitney_gmp \
		> $(GDS_DIR)/stream.log 2>&1 || { tail -20 $(GDS_DIR)/stream.log; exit 1; }

views: $(VIEWS)

# Plain constraints of each mode and corner, port delays placed against the
# routed tree as a session at that corner alone places them
$(VIEW_SCENES:%=$(VIEW_DIR)/$(GRADE)_%.sdc): $(VIEW_DIR)/$(GRADE)_%.sdc: \
		$(call hash,$(LAYOUT_DIR)/final.odb flow/handoff_sdc.tcl) $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(abspath $(VIEW_DIR)) $(call scene_of,$*) $(LAYOUT) flow/handoff_sdc.tcl > $(VIEW_DIR)/handoff_sdc_$(GRADE)_$*.log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(VIEW_DIR)/handoff_sdc_$(GRADE)_$*.log | tail -20; exit 1; }

$(VIEW_DIR)/$(LEVEL).v $(VIEW_DIR)/$(LEVEL).spef: $(VIEW_DIR)/$(LEVEL).%: $(call hash,$(LAYOUT_DIR)/final.odb)
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.$* $@

$(VIEW_DIR)/$(LEVEL).lef: $(call hash,$(LAYOUT_DIR)/final.odb flow/abstract.tcl) $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_NAME=$(LEVEL) $(LAYOUT) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(VIEW_DIR)/abstract.log | tail -20; exit 1; }

# One session for each mode and corner, from the constraints of the same.
# A static pattern keeps the stamps of the constraints, which make would
# otherwise delete as intermediate files and so rebuild every model.
$(VIEW_SCENES:%=$(VIEW_DIR)/$(GRADE)_%.lib): $(VIEW_DIR)/$(GRADE)_%.lib: \
		$(call hash,$(LAYOUT_DIR)/final.odb flow/timing_model.tcl $(VIEW_DIR)/$(GRADE)_%.sdc) $(FLOW_COMMON)
	VIEW_DIR=$(abspath $(VIEW_DIR)) $(call scene_of,$*) $(LAYOUT) flow/timing_model.tcl > $(VIEW_DIR)/timing_model_$(GRADE)_$*.log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(VIEW_DIR)/timing_model_$(GRADE)_$*.log | tail -20; exit 1; }

# Netlist of the placed design, scan chains stitched
PLACED_NETLIST := $(LAYOUT_DIR)/place_detail.v

netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(call hash,$(LAYOUT_DIR)/place_detail.odb flow/netlist.tcl) $(FLOW_COMMON)
	$(LAYOUT) flow/netlist.tcl > $(LAYOUT_DIR)/netlist.log 2>&1 \
		|| { grep -E "Error|ERROR" $(LAYOUT_DIR)/netlist.log | tail -20; exit 1; }

clean-layout:
	rm -rf $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------------

.PHONY: check-handoff-sdc check-bad-handoff-sdc check-timing-model check-bad-timing-model

# Each check times the routed netlist, or the model in a one-instance
# wrapper, one mode and corner a session, and compares the slack by port.
VIEW_CHECK_DIR     := $(VIEW_DIR)/check/$(GRADE)
VIEW_CHECK_CORNERS := SS TT FF
VIEW_SESSIONS      := $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_CORNERS:%=$(mode)_%))
VIEW_TIMED         := $(addprefix $(VIEW_DIR)/$(LEVEL),.v .spef) scripts/port_slack.tcl $(FLOW_COMMON)
MODEL_WRAPPER      := $(VIEW_CHECK_DIR)/whitney_gmp_model.v
# B's list is the shared one with B's own entries added.
ifeq ($(VARIANT),b)
MODEL_KNOWN        := $(VIEW_CHECK_DIR)/timing_model_known.txt
else
MODEL_KNOWN        := scripts/timing_model_known.txt
endif
mode_sdc            = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))
session_reports     = $(foreach session,$(VIEW_SESSIONS),"$(subst _, ,$(session))" $(foreach kind,$(1),$(VIEW_CHECK_DIR)/$(kind)_$(session).txt))

FLAT_DESIGN  = SLACK_NETLIST=$(abspath $(VIEW_DIR)/$(LEVEL).v) SLACK_TOP=whitney_gmp \
               SLACK_SPEF=$(abspath $(VIEW_DIR)/$(LEVEL).spef)
# $(call model_design,LIBERTY)
model_design = SLACK_NETLIST=$(abspath $(MODEL_WRAPPER)) SLACK_TOP=whitney_gmp_model \
               SLACK_ABSTRACT=$(abspath $(VIEW_DIR)/$(LEVEL).lef) SLACK_MODEL=$(abspath $(1))

# $(call port_slack,CORNER,SDC,REPORT,DESIGN)
define port_slack
@mkdir -p $(dir $(3))
CORE_PERIOD_PS=$(GRADE_PERIOD_PS) SLACK_CORNER=$(1) SLACK_SDC=$(abspath $(2)) SLACK_REPORT=$(abspath $(3)) $(4) \
	$(LAYOUT) scripts/port_slack.tcl > $(basename $(3)).log 2>&1 \
	|| { grep -E "Error|ERROR|^[a-z_]+: " $(basename $(3)).log | tail -20; exit 1; }
endef

# The hand-off constraints leave the input drivers to the chip. They are
# taken from the flow's constraints and added back for the comparison.
$(VIEW_CHECK_DIR)/drivers_%.sdc: $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	grep '^set_driving_cell ' $(call mode_sdc,$*) > $@ || { echo "no set_driving_cell in $(call mode_sdc,$*)"; exit 1; }

# Reports of one session: the flow's constraints, the hand-off constraints of
# that mode and corner (which also give the port delays as numbers), and the
# numbers on the flat netlist and on the model.
define view_session
$(VIEW_CHECK_DIR)/flow_$(1)_$(2).txt: $(VIEW_TIMED) $(call mode_sdc,$(1))
	$$(call port_slack,$(2),$(call mode_sdc,$(1)),$$@,$$(FLAT_DESIGN))

$(VIEW_CHECK_DIR)/handoff_$(1)_$(2).txt $(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc &: $(VIEW_TIMED) \
		$(VIEW_DIR)/$(GRADE)_$(1)_$(2).sdc $(VIEW_CHECK_DIR)/drivers_$(1).sdc
	$$(call port_slack,$(2),$(VIEW_DIR)/$(GRADE)_$(1)_$(2).sdc,$(VIEW_CHECK_DIR)/handoff_$(1)_$(2).txt, \
		$$(FLAT_DESIGN) SLACK_EXTRA_SDC=$(abspath $(VIEW_CHECK_DIR)/drivers_$(1).sdc) \
		SLACK_NUMBERS=$(abspath $(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc))

$(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt: $(VIEW_TIMED) $(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc
	$$(call port_slack,$(2),$(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc,$$@,$$(FLAT_DESIGN))

$(VIEW_CHECK_DIR)/model_$(1)_$(2).txt: $(MODEL_WRAPPER) $(VIEW_DIR)/$(GRADE)_$(1)_$(2).lib $(VIEW_DIR)/$(LEVEL).lef \
		$(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc scripts/port_slack.tcl $(FLOW_COMMON)
	$$(call port_slack,$(2),$(VIEW_CHECK_DIR)/numbers_$(1)_$(2).sdc,$$@,$$(call model_design,$(VIEW_DIR)/$(GRADE)_$(1)_$(2).lib))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_session,$(mode),$(corner)))))

$(MODEL_WRAPPER): $(VIEW_DIR)/$(LEVEL).v scripts/model_wrapper.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	tclsh scripts/model_wrapper.tcl $< $@

$(VIEW_CHECK_DIR)/timing_model_known.txt: scripts/timing_model_known.txt scripts/timing_model_known_b.txt
	@mkdir -p $(VIEW_CHECK_DIR)
	cat $^ > $@

# Per-bit slack spread of each lane, from the flow's timing by port
.PHONY: lane-slack check-bad-lane-slack

lane-slack: $(VIEW_SESSIONS:%=$(VIEW_CHECK_DIR)/flow_%.txt)
	@python3 scripts/lane_slack.py $(VIEW_CHECK_DIR) --sessions $(VIEW_SESSIONS)

# The report must refuse an egress bit with negative setup slack; this
# target passes only when it does.
check-bad-lane-slack: $(VIEW_SESSIONS:%=$(VIEW_CHECK_DIR)/flow_%.txt) tests/cases/lane_slack_bad.sed
	@rm -rf $(VIEW_CHECK_DIR)/bad_lane && mkdir -p $(VIEW_CHECK_DIR)/bad_lane
	cp $(VIEW_SESSIONS:%=$(VIEW_CHECK_DIR)/flow_%.txt) $(VIEW_CHECK_DIR)/bad_lane/
	sed -f tests/cases/lane_slack_bad.sed $(VIEW_CHECK_DIR)/flow_func_SS.txt > $(VIEW_CHECK_DIR)/bad_lane/flow_func_SS.txt
	@! cmp -s $(VIEW_CHECK_DIR)/flow_func_SS.txt $(VIEW_CHECK_DIR)/bad_lane/flow_func_SS.txt || { echo "lane_slack_bad.sed changed nothing"; exit 1; }
	@if python3 scripts/lane_slack.py $(VIEW_CHECK_DIR)/bad_lane --sessions $(VIEW_SESSIONS) > $(VIEW_CHECK_DIR)/bad_lane/report.txt 2>&1; then \
		echo "lane_slack passed a negative egress slack"; exit 1; \
	elif grep -q '^tx0 *func *SS *setup .*MISSED' $(VIEW_CHECK_DIR)/bad_lane/report.txt; then \
		grep MISSED $(VIEW_CHECK_DIR)/bad_lane/report.txt; \
		echo "lane_slack refused the negative egress slack, as it must"; \
	else \
		cat $(VIEW_CHECK_DIR)/bad_lane/report.txt; exit 1; \
	fi

# Slack by port under the hand-off constraints within 1 ps of the flow's, at
# the corner that both name, and the hand-off constraints of every mode and
# corner derating each macro master that the netlist instantiates
HANDOFF_SDCS := $(VIEW_SCENES:%=$(VIEW_DIR)/$(GRADE)_%.sdc)
macro_derate  = python3 scripts/check_macro_derate.py $(VIEW_DIR)/$(LEVEL).v $(1) > $(2) 2>&1

check-handoff-sdc: $(foreach kind,flow handoff,$(VIEW_SESSIONS:%=$(VIEW_CHECK_DIR)/$(kind)_%.txt)) \
		$(HANDOFF_SDCS) $(VIEW_DIR)/$(LEVEL).v scripts/check_handoff_sdc.tcl scripts/slack_report.tcl \
		scripts/check_macro_derate.py scripts/macro_names.py
	@status=0; \
	$(call macro_derate,$(HANDOFF_SDCS),$(VIEW_CHECK_DIR)/macro_derate.txt) || status=1; \
	cat $(VIEW_CHECK_DIR)/macro_derate.txt; echo; \
	tclsh scripts/check_handoff_sdc.tcl $(call session_reports,flow handoff) > $(VIEW_CHECK_DIR)/handoff_sdc.txt || status=1; \
	cat $(VIEW_CHECK_DIR)/handoff_sdc.txt; exit $$status

# The check must refuse hand-off constraints in which the capture macro's
# master lacks its derate; this target passes only when it does.
BAD_DERATE := $(VIEW_CHECK_DIR)/bad_derate/$(GRADE)_func_SS.sdc

.PHONY: check-bad-handoff-derate

check-bad-handoff-derate: $(VIEW_DIR)/$(GRADE)_func_SS.sdc $(VIEW_DIR)/$(LEVEL).v scripts/check_macro_derate.py scripts/macro_names.py \
		tests/cases/handoff_sdc_no_derate.sed
	@mkdir -p $(dir $(BAD_DERATE))
	sed -f tests/cases/handoff_sdc_no_derate.sed $< > $(BAD_DERATE)
	@! cmp -s $< $(BAD_DERATE) || { echo "handoff_sdc_no_derate.sed changed nothing"; exit 1; }
	@if $(call macro_derate,$(BAD_DERATE),$(dir $(BAD_DERATE))macro_derate.txt); then \
		echo "check_macro_derate passed a capture macro without its derate"; exit 1; \
	elif grep -Eq '^$(GRADE)_func_SS.sdc +fakeram_256x(64|128) .*MISSED$$' $(dir $(BAD_DERATE))macro_derate.txt; then \
		grep MISSED $(dir $(BAD_DERATE))macro_derate.txt; \
		echo "check_macro_derate refused the capture macro without its derate, as it must"; \
	else \
		cat $(dir $(BAD_DERATE))macro_derate.txt; exit 1; \
	fi

# The check must refuse hand-off constraints with one port delay moved; this
# target passes only when it does.
BAD_HANDOFF := $(VIEW_CHECK_DIR)/bad/$(GRADE)_func_SS.sdc

check-bad-handoff-sdc: $(VIEW_DIR)/$(GRADE)_func_SS.sdc $(VIEW_CHECK_DIR)/flow_func_SS.txt $(VIEW_CHECK_DIR)/drivers_func.sdc \
		$(VIEW_TIMED) scripts/check_handoff_sdc.tcl scripts/slack_report.tcl tests/cases/handoff_sdc_bad.sed
	@mkdir -p $(dir $(BAD_HANDOFF))
	sed -f tests/cases/handoff_sdc_bad.sed $< > $(BAD_HANDOFF)
	@! cmp -s $< $(BAD_HANDOFF) || { echo "handoff_sdc_bad.sed changed nothing"; exit 1; }
	$(call port_slack,SS,$(BAD_HANDOFF),$(VIEW_CHECK_DIR)/bad/handoff_func_SS.txt, \
		$(FLAT_DESIGN) SLACK_EXTRA_SDC=$(abspath $(VIEW_CHECK_DIR)/drivers_func.sdc))
	@if tclsh scripts/check_handoff_sdc.tcl "func SS" $(VIEW_CHECK_DIR)/flow_func_SS.txt $(VIEW_CHECK_DIR)/bad/handoff_func_SS.txt \
			> $(VIEW_CHECK_DIR)/bad/handoff_sdc.txt 2>&1; then \
		echo "check_handoff_sdc passed a moved port delay"; exit 1; \
	elif grep -q '^func SS  *trig_in  *setup .*MISSED' $(VIEW_CHECK_DIR)/bad/handoff_sdc.txt; then \
		grep MISSED $(VIEW_CHECK_DIR)/bad/handoff_sdc.txt; \
		echo "check_handoff_sdc refused the moved port delay, as it must"; \
	else \
		cat $(VIEW_CHECK_DIR)/bad/handoff_sdc.txt; exit 1; \
	fi

# Slack by port of the model within 5 ps of the flat block's, under the same
# port delays, or within the bound of its entry in the list of known
# differences
check-timing-model: $(foreach kind,flat model,$(VIEW_SESSIONS:%=$(VIEW_CHECK_DIR)/$(kind)_%.txt)) \
		$(MODEL_KNOWN) scripts/check_timing_model.tcl scripts/slack_report.tcl
	@tclsh scripts/check_timing_model.tcl $(VIEW_CHECK_DIR)/timing_model.txt $(MODEL_KNOWN) $(call session_reports,flat model)

# The check must refuse a model with the clock-to-output rise of trig_out
# made about 1 ns slower, and a list of known differences with one bound
# below its measure and one entry that nothing uses. This target passes only
# when it refuses all three.
BAD_MODEL       := $(VIEW_CHECK_DIR)/bad/$(GRADE)_func_SS.lib
BAD_KNOWN       := $(VIEW_CHECK_DIR)/bad/timing_model_known.txt
BAD_LIST_REPORT := $(VIEW_CHECK_DIR)/bad/timing_model_list.txt

check-bad-timing-model: $(VIEW_DIR)/$(GRADE)_func_SS.lib $(VIEW_CHECK_DIR)/flat_func_SS.txt $(VIEW_CHECK_DIR)/model_func_SS.txt \
		$(MODEL_WRAPPER) $(VIEW_CHECK_DIR)/numbers_func_SS.sdc $(MODEL_KNOWN) scripts/check_timing_model.tcl scripts/slack_report.tcl \
		tests/cases/timing_model_bad.sed tests/cases/timing_model_known_bad.sed
	@mkdir -p $(dir $(BAD_MODEL))
	sed -f tests/cases/timing_model_bad.sed $< > $(BAD_MODEL)
	@! cmp -s $< $(BAD_MODEL) || { echo "timing_model_bad.sed changed nothing"; exit 1; }
	$(call port_slack,SS,$(VIEW_CHECK_DIR)/numbers_func_SS.sdc,$(VIEW_CHECK_DIR)/bad/model_func_SS.txt,$(call model_design,$(BAD_MODEL)))
	@if tclsh scripts/check_timing_model.tcl $(VIEW_CHECK_DIR)/bad/timing_model.txt $(MODEL_KNOWN) \
			"func SS" $(VIEW_CHECK_DIR)/flat_func_SS.txt $(VIEW_CHECK_DIR)/bad/model_func_SS.txt > /dev/null 2>&1; then \
		echo "check_timing_model passed a slow arc"; exit 1; \
	elif grep -q "^func SS  *trig_out  *setup .*MISSED  the model's arc differs" $(VIEW_CHECK_DIR)/bad/timing_model.txt; then \
		grep "trig_out .*MISSED" $(VIEW_CHECK_DIR)/bad/timing_model.txt; \
		echo "check_timing_model refused the slow arc, as it must"; \
	else \
		head -20 $(VIEW_CHECK_DIR)/bad/timing_model.txt; exit 1; \
	fi
	sed -f tests/cases/timing_model_known_bad.sed $(MODEL_KNOWN) > $(BAD_KNOWN)
	@! cmp -s $(MODEL_KNOWN) $(BAD_KNOWN) || { echo "timing_model_known_bad.sed changed nothing"; exit 1; }
	@if tclsh scripts/check_timing_model.tcl $(BAD_LIST_REPORT) $(BAD_KNOWN) \
			"func SS" $(VIEW_CHECK_DIR)/flat_func_SS.txt $(VIEW_CHECK_DIR)/model_func_SS.txt > /dev/null 2>&1; then \
		echo "check_timing_model passed a bound below its measure and a stale entry"; exit 1; \
	elif grep -q "^func SS  *tx_data0\[[0-9]*\]  *setup .*MISSED  beyond the listed bound" $(BAD_LIST_REPORT) \
			&& grep -q "^  func SS  *trig_in  *setup .*no port differs" $(BAD_LIST_REPORT); then \
		grep -m 3 "MISSED  beyond" $(BAD_LIST_REPORT); \
		grep "no port differs" $(BAD_LIST_REPORT); \
		echo "check_timing_model refused the tight bound and the stale entry, as it must"; \
	else \
		head -30 $(BAD_LIST_REPORT); exit 1; \
	fi

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR    := $(BUILD)/equiv
EQUIV_CLOCKS := core_clk rx_clk0 rx_clk1 axi_clk
# Scan is off in the function that the RTL describes. The scan outputs are
# tied low in the RTL and carry the chains only in the netlist, so they stay
# out of the comparison.
EQUIV_HELD   := scan_en=0 scan_mode=0
EQUIV_ABSENT := scan_out

equiv: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/proved: $(call hash,$(RTL) $(NETLIST) $(PLACED_NETLIST) $(EQUIV_SCRIPTS))
	$(call prove_equal,$(EQUIV_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,whitney_gmp,$(EQUIV_CLOCKS),$(EQUIV_HELD),$(EQUIV_ABSENT),$(RTL))
	@touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl
CHECK_STAGE    ?= place_detail

check: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	CHECK_DEF=$(LAYOUT_DIR)/$(CHECK_STAGE).def $(CHECK_FLOORPLAN)

# The check must refuse a layout with a mirrored macro and pins on the wrong
# edge; this target passes only when it does.
check-bad-floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	sed -f tests/cases/floorplan_bad.sed $(LAYOUT_DIR)/$(CHECK_STAGE).def > $(LAYOUT_DIR)/floorplan_bad.def
	@if CHECK_DEF=$(LAYOUT_DIR)/floorplan_bad.def $(CHECK_FLOORPLAN); then \
		echo "check_floorplan passed a bad layout"; exit 1; \
	else \
		echo "check_floorplan refused the bad layout, as it must"; \
	fi

early: $(LAYOUT_DIR)/place_detail.odb
	signoff run signoff/$(GRADE).toml --early $(LAYOUT_DIR)/place_detail.def --out $(BUILD)/signoff/early_$(GRADE)

# Layout picture for the README, drawn from a stage's DEF, with the wires
# of a routed stage
PICTURE_STAGE ?= final
PICTURE_NAME  ?= $(if $(filter b,$(VARIANT)),b_)$(PICTURE_STAGE)
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_FILE=doc/layout_$(PICTURE_NAME).jpg \
		PICTURE_ROUTES=$(if $(filter route final,$(PICTURE_STAGE)),1,0) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# Outline, rows, tracks, macros and pins of a routed DEF as the plan that a
# later layout keeps: make pin-plan PIN_PLAN_SOURCE=DEF PIN_PLAN_NAME="TEXT"
PIN_PLAN      := signoff/pin_plan.def
PIN_PLAN_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(MACROS)))

.PHONY: pin-plan check-pin-plan check-bad-pin-plan

pin-plan:
	@test -n "$(PIN_PLAN_SOURCE)" -a -n "$(PIN_PLAN_NAME)" || { echo "set PIN_PLAN_SOURCE and PIN_PLAN_NAME"; exit 1; }
	python3 scripts/pin_plan.py $(PIN_PLAN_SOURCE) $(PIN_PLAN) --source "$(PIN_PLAN_NAME)" --lef $(PIN_PLAN_LEFS)

# A stage's rows and track lines held to the plan; the sign-off's frozen
# check judges the die, pins and macros, not these. B cuts its rows around
# its own macros, so its rows are held to the site grid of its start plan
# and its tracks line by line.
PIN_PLAN_STAGE ?= final
ifeq ($(VARIANT),b)
PIN_PLAN_COMPARE := $(START_PLAN_B) --compare --grid
PIN_PLAN_BAD     := pin_plan_grid_bad
PIN_PLAN_MISSED  := differs at y 29160:
else
PIN_PLAN_COMPARE := $(PIN_PLAN) --compare
PIN_PLAN_BAD     := pin_plan_bad
PIN_PLAN_MISSED  := differs: ROW ROW_100_2 
endif

check-pin-plan: $(LAYOUT_DIR)/$(PIN_PLAN_STAGE).odb
	python3 scripts/pin_plan.py $(LAYOUT_DIR)/$(PIN_PLAN_STAGE).def $(PIN_PLAN_COMPARE)

# The check must refuse a layout with one row's origin moved (off the site
# grid for B); this target passes only when it does.
check-bad-pin-plan: $(LAYOUT_DIR)/$(PIN_PLAN_STAGE).odb tests/cases/$(PIN_PLAN_BAD).sed
	sed -f tests/cases/$(PIN_PLAN_BAD).sed $(LAYOUT_DIR)/$(PIN_PLAN_STAGE).def > $(LAYOUT_DIR)/pin_plan_bad.def
	@! cmp -s $(LAYOUT_DIR)/$(PIN_PLAN_STAGE).def $(LAYOUT_DIR)/pin_plan_bad.def || { echo "$(PIN_PLAN_BAD).sed changed nothing"; exit 1; }
	@if python3 scripts/pin_plan.py $(LAYOUT_DIR)/pin_plan_bad.def $(PIN_PLAN_COMPARE) > $(LAYOUT_DIR)/reports/pin_plan_bad.txt 2>&1; then \
		echo "the pin plan check passed a moved row"; exit 1; \
	elif grep -q '^ROW .*MISSED' $(LAYOUT_DIR)/reports/pin_plan_bad.txt && grep -q '$(PIN_PLAN_MISSED)' $(LAYOUT_DIR)/reports/pin_plan_bad.txt; then \
		grep -E 'MISSED|differs' $(LAYOUT_DIR)/reports/pin_plan_bad.txt; \
		echo "the pin plan check refused the moved row, as it must"; \
	else \
		cat $(LAYOUT_DIR)/reports/pin_plan_bad.txt; exit 1; \
	fi

# B's start: 2.0's plan without the capture macros, written from the plan
# by its generator and held to it
.PHONY: pin-plan-b check-pin-plan-b check-macro-names check-bad-macro-names

PLAN_B_MAKE = python3 scripts/pin_plan.py $(PIN_PLAN) $(1) --source "$(PIN_PLAN) without the capture macros" \
              --drop u_frame_capture. --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(call design_list,macros,design.json)))
# $(call plan_b_compare,PLAN): PLAN against the plan written again from 2.0's
define plan_b_compare
if cmp -s $(1) $(BUILD)/pin_plan_b.def; then \
	echo "$(1) equals the plan written again from $(PIN_PLAN): met"; \
else \
	diff $(1) $(BUILD)/pin_plan_b.def | head -10; \
	echo "$(1) differs from the plan written again from $(PIN_PLAN): MISSED"; exit 1; \
fi
endef

pin-plan-b:
	$(call PLAN_B_MAKE,$(START_PLAN_B))

check-pin-plan-b: | $(BUILD)
	@$(call PLAN_B_MAKE,$(BUILD)/pin_plan_b.def) > /dev/null
	@$(call plan_b_compare,$(START_PLAN_B))

# The comparison must refuse a start plan with one pin moved; this target
# passes only when it does.
.PHONY: check-bad-pin-plan-b

check-bad-pin-plan-b: | $(BUILD)
	@$(call PLAN_B_MAKE,$(BUILD)/pin_plan_b.def) > /dev/null
	sed -f tests/cases/pin_plan_b_bad.sed $(START_PLAN_B) > $(BUILD)/pin_plan_b_bad.def
	@! cmp -s $(START_PLAN_B) $(BUILD)/pin_plan_b_bad.def || { echo "pin_plan_b_bad.sed changed nothing"; exit 1; }
	@if ( $(call plan_b_compare,$(BUILD)/pin_plan_b_bad.def) ) > $(BUILD)/pin_plan_b_bad.txt 2>&1; then \
		echo "the start plan comparison passed a moved pin"; exit 1; \
	elif grep -q 'differs from the plan written again .*: MISSED$$' $(BUILD)/pin_plan_b_bad.txt; then \
		cat $(BUILD)/pin_plan_b_bad.txt; \
		echo "the start plan comparison refused the moved pin, as it must"; \
	else \
		cat $(BUILD)/pin_plan_b_bad.txt; exit 1; \
	fi

# Release 2.0's synthesized macros keep the instance names of the pin plan,
# which its frozen start fixes by name.
MACRO_NAMES = python3 scripts/macro_names.py

check-macro-names: $(NETLIST)
	@test "$(VARIANT)" = base || { echo "the macro names are release 2.0's: run with VARIANT=base"; exit 1; }
	$(MACRO_NAMES) $(NETLIST) $(PIN_PLAN)

# The check must refuse a netlist with one capture macro under a generate
# scope; this target passes only when it does.
check-bad-macro-names: $(NETLIST) tests/cases/macro_rename.sed
	sed -f tests/cases/macro_rename.sed $(NETLIST) > $(SYNTH_DIR)/macro_rename.v
	@! cmp -s $(NETLIST) $(SYNTH_DIR)/macro_rename.v || { echo "macro_rename.sed changed nothing"; exit 1; }
	@if $(MACRO_NAMES) $(SYNTH_DIR)/macro_rename.v $(PIN_PLAN) > $(SYNTH_DIR)/macro_rename.txt 2>&1; then \
		echo "macro_names passed a renamed macro"; exit 1; \
	elif grep -q 'not in the plan: u_frame_capture.g_bank\[0\].genblk1.g_half\[0\]' $(SYNTH_DIR)/macro_rename.txt \
			&& grep -q 'MISSED' $(SYNTH_DIR)/macro_rename.txt; then \
		grep -E 'not in|MISSED' $(SYNTH_DIR)/macro_rename.txt; \
		echo "macro_names refused the renamed macro, as it must"; \
	else \
		cat $(SYNTH_DIR)/macro_rename.txt; exit 1; \
	fi

# The design files of the 1.1 GHz grade and of derivative B, written from
# design.json, and of B's 1.1 GHz grade, written from B's; and their check
GRADE_DESIGN       := design_1100mhz.json
B_DESIGN           := design_b.json
B_GRADE_DESIGN     := design_b_1100mhz.json
# Each grade file with its source, as SOURCE:GRADE_FILE
GRADE_DESIGNS  := design.json:$(GRADE_DESIGN) $(B_DESIGN):$(B_GRADE_DESIGN)

.PHONY: grade-design check-grade-design check-bad-grade-design

# Each file is written before the grade file written from it.
grade-design:
	python3 scripts/grade_design.py design.json $(GRADE_DESIGN)
	python3 scripts/grade_design.py design.json $(B_DESIGN) --kind b
	python3 scripts/grade_design.py $(B_DESIGN) $(B_GRADE_DESIGN)

check-grade-design:
	@status=0; \
	python3 scripts/grade_design.py design.json $(GRADE_DESIGN) --compare || status=1; \
	python3 scripts/grade_design.py design.json $(B_DESIGN) --kind b --compare || status=1; \
	python3 scripts/grade_design.py $(B_DESIGN) $(B_GRADE_DESIGN) --compare || status=1; \
	exit $$status

# The check must refuse each grade file, 2.0's and B's, with one bench run
# drifted from its source; this target passes only when it refuses both.
GRADE_DESIGN_BAD := $(BUILD)/grade_design_bad

check-bad-grade-design: tests/cases/grade_design_bad.sed | $(BUILD)
	@rm -rf $(GRADE_DESIGN_BAD) && mkdir -p $(GRADE_DESIGN_BAD); status=0; \
	for pair in $(GRADE_DESIGNS); do \
		source=$${pair%%:*}; grade=$${pair#*:}; bad=$(GRADE_DESIGN_BAD)/$$(echo $$grade | tr / _); \
		sed -f tests/cases/grade_design_bad.sed $$grade > $$bad; \
		if cmp -s $$grade $$bad; then \
			echo "grade_design_bad.sed changed nothing in $$grade"; status=1; continue; \
		fi; \
		if python3 scripts/grade_design.py $$source $$bad --compare > $${bad%.json}.txt 2>&1; then \
			echo "grade_design passed a drifted run list in $$grade"; status=1; \
		elif grep -q 'differs: /bench/plusargs\[1\]' $${bad%.json}.txt; then \
			grep differs $${bad%.json}.txt; \
			echo "grade_design refused the drifted run list in $$grade, as it must"; \
		else \
			cat $${bad%.json}.txt; status=1; \
		fi; \
	done; \
	exit $$status

# Power of the final database with the capture store armed, from the
# bench's capture run; an estimate for the integration notes
.PHONY: power-capture

power-capture: gds views
	signoff run signoff/whitney_gmp_capture.toml --only power --out $(BUILD)/signoff/capture

FORCE:

# ----------------------------------------------------------------------------
# Scan shift and reset X checks
# ----------------------------------------------------------------------------

SIM_DIR        := $(BUILD)/sim
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS    := AO INVBUF OA SEQ SIMPLE
MACRO_MODELS   := $(sort $(wildcard tb/macro_models/*.v))

# The kit models its RVT cells only. LVT and SLVT share their function, so
# they are simulated on renamed copies.
CELL_COPIES := $(foreach flavour,L SL,$(CELL_GROUPS:%=$(SIM_DIR)/cells/%_$(flavour).v))
GATE_MODELS  = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_COPIES) $(MACRO_MODELS)

$(SIM_DIR)/cells/%.v: | $(BUILD)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
		$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_*.v) > $@

.PHONY: scan-shift check-bad-scan check-bad-scan-order xcheck check-bad-xcheck measures check-bad-measures

# Every chain is flushed in shift mode. The chains are traced in the final
# netlist and held flop by flop to the report of the clock tree stage, which
# orders them by clock arrival. The stitch's report of the placed order is
# reports/scan_chains_placed.txt.
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_DIR     := $(SIM_DIR)/scan
SCAN_REPORT  := $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_TRACE    = python3 scripts/scan_trace.py
scan_shift    = $(call simulate_gates,scan_shift_tb,$(SCAN_DIR),tb/scan/scan_shift_tb.sv $(1) $(GATE_MODELS)) > $(2) 2>&1

# Both come with their stage's checkpoint.
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;
$(SCAN_REPORT): $(LAYOUT_DIR)/cts.odb ;

$(SCAN_DIR)/chains.svh: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_trace.py
	@mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) $(SCAN_NETLIST) --report $(SCAN_REPORT) --include $@ > $(SCAN_DIR)/trace.log \
		|| { cat $(SCAN_DIR)/trace.log; exit 1; }

scan-shift: $(SCAN_DIR)/chains.svh $(CELL_COPIES)
	@/usr/bin/time -f "scan-shift: %e s, %M kB" -o $(SCAN_DIR)/shift.time \
		$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/shift.log) || { tail -25 $(SCAN_DIR)/shift.log; exit 1; }
	@sed -n '/^chain /,/^scan_shift: /p' $(SCAN_DIR)/shift.log
	@cat $(SCAN_DIR)/shift.time

# The bench must refuse a netlist with one scan link cut; this target passes
# only when it does.
check-bad-scan: $(SCAN_DIR)/chains.svh $(CELL_COPIES)
	sed -f tests/cases/scan_cut_link.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cut_link.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut_link.v || { echo "scan_cut_link.sed changed nothing"; exit 1; }
	@if $(call scan_shift,$(SCAN_DIR)/cut_link.v,$(SCAN_DIR)/cut_link.log); then \
		echo "scan shift passed a cut chain"; exit 1; \
	elif grep -q 'scan_shift: chain [0-9]* missed' $(SCAN_DIR)/cut_link.log; then \
		grep -h 'scan_shift: chain [0-9]* missed' $(SCAN_DIR)/cut_link.log; \
		echo "scan shift refused the cut chain, as it must"; \
	else \
		tail -5 $(SCAN_DIR)/cut_link.log; exit 1; \
	fi

# The trace must refuse a chain report in which two neighbouring flops of
# one chain trade places; this target passes only when it does.
SCAN_SWAPPED := $(SCAN_DIR)/swapped/scan_chains.txt

check-bad-scan-order: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_trace.py tests/cases/scan_order_swap.sed
	@mkdir -p $(dir $(SCAN_SWAPPED))
	sed -f tests/cases/scan_order_swap.sed $(SCAN_REPORT) > $(SCAN_SWAPPED)
	@! cmp -s $(SCAN_REPORT) $(SCAN_SWAPPED) || { echo "scan_order_swap.sed changed nothing"; exit 1; }
	@if $(SCAN_TRACE) $(SCAN_NETLIST) --report $(SCAN_SWAPPED) --include $(dir $(SCAN_SWAPPED))chains.svh \
			> $(dir $(SCAN_SWAPPED))trace.log 2>&1; then \
		echo "scan_trace passed a swapped chain order"; exit 1; \
	elif grep -q '^scan_trace: chain 7 differs from the report at flop 10:' $(dir $(SCAN_SWAPPED))trace.log; then \
		grep '^scan_trace: chain' $(dir $(SCAN_SWAPPED))trace.log; \
		echo "scan_trace refused the swapped chain order, as it must"; \
	else \
		tail -5 $(dir $(SCAN_SWAPPED))trace.log; exit 1; \
	fi

# Every control output must be known after each reset, from all-X state.
# The netlist run is left out with XCHECK_NETLIST empty.
XCHECK_NETLIST ?= $(PLACED_NETLIST)
XCHECK_DIR     := $(SIM_DIR)/xcheck
XCHECK_PATCHED := rtl/axi_lite_slave.sv
# The RTL instantiates the kit's clock gate, whose model is among the cells.
RTL_CELL_MODELS := $(SIM_DIR)/cells/SEQ_L.v
xcheck_run      = $(call $(1),xcheck_tb,,tb/xcheck/xcheck_tb.sv $(2)) > $(3) 2>&1

xcheck: $(XCHECK_NETLIST) $(CELL_COPIES) | $(BUILD)
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	echo "== rtl"; \
	$(call xcheck_run,simulate,$(RTL) $(RTL_CELL_MODELS) $(MACRO_MODELS),$(XCHECK_DIR)/rtl.log) || status=1; \
	sed -n '/^xcheck: /,$$p' $(XCHECK_DIR)/rtl.log; \
	if [ -n "$(XCHECK_NETLIST)" ]; then \
		echo "== $(XCHECK_NETLIST)"; \
		$(call xcheck_run,simulate_gates,$(XCHECK_NETLIST) $(GATE_MODELS),$(XCHECK_DIR)/netlist.log) || status=1; \
		sed -n '/^xcheck: /,$$p' $(XCHECK_DIR)/netlist.log; \
	fi; \
	exit $$status

# The bench must refuse RTL with one output register left unreset; this
# target passes only when it does.
check-bad-xcheck: $(RTL_CELL_MODELS) | $(BUILD)
	@mkdir -p $(XCHECK_DIR)/unreset
	sed -f tests/cases/xcheck_unreset.sed $(XCHECK_PATCHED) > $(XCHECK_DIR)/unreset/$(notdir $(XCHECK_PATCHED))
	@! cmp -s $(XCHECK_PATCHED) $(XCHECK_DIR)/unreset/$(notdir $(XCHECK_PATCHED)) \
		|| { echo "xcheck_unreset.sed changed nothing"; exit 1; }
	@if $(call xcheck_run,simulate,$(filter-out $(XCHECK_PATCHED),$(RTL)) \
			$(XCHECK_DIR)/unreset/$(notdir $(XCHECK_PATCHED)) $(RTL_CELL_MODELS) $(MACRO_MODELS),$(XCHECK_DIR)/unreset.log); then \
		echo "xcheck passed an unreset register"; exit 1; \
	elif grep -q '^ *axi_bresp$$' $(XCHECK_DIR)/unreset.log; then \
		sed -n '/^xcheck: /,/ unknown after /p' $(XCHECK_DIR)/unreset.log; \
		echo "xcheck refused the unreset register, as it must"; \
	else \
		tail -5 $(XCHECK_DIR)/unreset.log; exit 1; \
	fi

# The bench must refuse RTL whose capture address gate opens on writes only,
# RTL that serves history reads while a snapshot is written, RTL whose
# capture macro clock gate opens a cycle early, three faults of event code
# 63: decoded as 62, FCS left out of the capture's code, and bit 0 alone of
# the sync-header injection count read, and a first group of a frame that
# takes data only above Cm 190 (the trigger run's Cm is 190). This target
# passes only when each run ends in BENCH FAIL. Each item is a recipe, the
# module that it patches and the bench run that must refuse it.
BENCH_DIR     := $(SIM_DIR)/bench
BAD_BENCH     := capture_read_gate:frame_capture:capture history_no_refusal:axi_lite_slave:registers \
                 macro_gate_early:frame_capture:capture trigger_code62:event_counters:trigger \
                 trigger_class_missing:frame_capture:trigger trigger_sh_bit0:gmp_pkg:trigger \
                 first_data_above:gmp_positions:trigger
BENCH_TB      ?= tb/whitney_gmp_tb.sv
BENCH_RTL_DIR ?= rtl

.PHONY: check-bad-bench

# $(call refuse_recipes,BENCH,TOP,TB,ITEMS,DIR): each item RECIPE:MODULE:RUN
# patches the module with tests/cases/RECIPE.sed, and the bench's run RUN on
# the patched sources must end in BENCH FAIL; status is set to 1 otherwise.
define refuse_recipes
for item in $(4); do \
	recipe=$${item%%:*}; rest=$${item#*:}; module=$${rest%%:*}; run=$${rest#*:}; \
	mkdir -p $(5)/$$recipe; \
	sed -f tests/cases/$$recipe.sed $(BENCH_RTL_DIR)/$$module.sv > $(5)/$$recipe/$$module.sv; \
	if cmp -s $(BENCH_RTL_DIR)/$$module.sv $(5)/$$recipe/$$module.sv; then \
		echo "$$recipe.sed changed nothing"; status=1; continue; \
	fi; \
	files=$$(echo $(RTL) | sed "s|$(BENCH_RTL_DIR)/$$module.sv|$(5)/$$recipe/$$module.sv|"); \
	$(call simulate,$(2),,$(3) $$files $(RTL_CELL_MODELS) $(MACRO_MODELS)) \
		+test=$$run > $(5)/$$recipe.log 2>&1; \
	if grep -q '^BENCH FAIL' $(5)/$$recipe.log; then \
		grep -m 2 '^ERROR' $(5)/$$recipe.log || true; \
		echo "$(1) refused $$recipe in +test=$$run, as it must"; \
	elif grep -q '^BENCH PASS' $(5)/$$recipe.log; then \
		echo "$(1) passed $$recipe"; status=1; \
	else \
		tail -5 $(5)/$$recipe.log; status=1; \
	fi; \
done;
endef

check-bad-bench: $(RTL_CELL_MODELS) | $(BUILD)
	@status=0; \
	$(call refuse_recipes,the bench,whitney_gmp_tb,$(BENCH_TB),$(BAD_BENCH),$(BENCH_DIR)) \
	exit $$status

# The extra bench checks the arm cycle, the block lock, the frame marker,
# what the AXI responses hold while their valid is low, the injector's
# slots around a fall of inject_enable and over short frames, and the Cm of
# a frame started 1 to 3 cycles after JC3 (errata). It must refuse each of
# these recipes in the run named; this target passes only when every run
# ends in BENCH FAIL and the unchanged RTL passes every run. The errata run
# refuses a frame start that loads cm_current from cm_next, cm_frame and
# cm_offset loaded at the frame start alone, and a first group decided from
# cm_frame; its changes of Cm from 180 to 190 and back refuse a first
# boundary that sends next_data, which differs from first_data only when
# the Cm before and after the marker lie on either side of 190.
EXTRA_DIR   := $(SIM_DIR)/extra
EXTRA_TB    := tb/extra/whitney_gmp_extra_tb.sv
EXTRA_RUNS  := arm lock marker response inject_fall short_frames short_unreached errata
BAD_EXTRA   := extra_arm_idle_word:frame_capture:arm extra_arm_lost_word:frame_capture:arm \
               extra_arm_freeze:frame_capture:arm extra_arm_trigger:frame_capture:arm \
               extra_arm_waiting:frame_capture:arm extra_arm_post_count:frame_capture:arm \
               extra_lock_stale_word:client_compactor:lock extra_window_count:pcs_block_sync:lock \
               extra_marker_row:ingress:marker extra_bresp_follows:axi_lite_slave:response \
               extra_rdata_follows:axi_lite_slave:response extra_inject_fall:error_injector:inject_fall \
               extra_slot_parity:error_injector:short_frames \
               extra_slot_no_early_close:error_injector:short_unreached \
               extra_cm_current_next:gmp_positions:errata extra_pending_frame_start:gmp_positions:errata \
               extra_first_group_cm_frame:gmp_positions:errata extra_first_next_data:gmp_positions:errata
extra_run    = $(call simulate,whitney_gmp_extra_tb,,$(EXTRA_TB) $(1) $(RTL_CELL_MODELS) $(MACRO_MODELS)) +test=$(2)

.PHONY: check-bad-extra-bench

check-bad-extra-bench: $(RTL_CELL_MODELS) | $(BUILD)
	@mkdir -p $(EXTRA_DIR); status=0; \
	for run in $(EXTRA_RUNS); do \
		$(call extra_run,$(RTL),$$run) > $(EXTRA_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS' $(EXTRA_DIR)/$$run.log; then \
			echo "the extra bench passed the RTL in +test=$$run"; \
		else \
			tail -5 $(EXTRA_DIR)/$$run.log; echo "the extra bench failed the RTL in +test=$$run"; status=1; \
		fi; \
	done; \
	$(call refuse_recipes,the extra bench,whitney_gmp_extra_tb,$(EXTRA_TB),$(BAD_EXTRA),$(EXTRA_DIR)) \
	exit $$status

# ----------------------------------------------------------------------------
# SRAM model lockstep
# ----------------------------------------------------------------------------

.PHONY: check-macro-model check-bad-macro-model

# The 256 x 128 SRAM model must give the same rd_out in every cycle as two
# 256 x 64 models side by side under random inputs.
MACRO_CHECK_DIR   := $(SIM_DIR)/macro_model
MACRO_CHECK_TB    := tb/macro_check/fakeram_lockstep_tb.sv
MACRO_CHECK_MODEL ?= tb/macro_models/fakeram_256x128.v
MACRO_CHECK_HALF  := tb/macro_models/fakeram_256x64.v
macro_lockstep     = $(call simulate,fakeram_lockstep_tb,,$(MACRO_CHECK_TB) $(1) $(MACRO_CHECK_HALF)) > $(2) 2>&1

check-macro-model:
	@mkdir -p $(MACRO_CHECK_DIR)
	@status=0; \
	$(call macro_lockstep,$(MACRO_CHECK_MODEL),$(MACRO_CHECK_DIR)/lockstep.log) || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(MACRO_CHECK_DIR)/lockstep.log)" = "LOCKSTEP PASS" ]; then \
		grep '^lockstep: ' $(MACRO_CHECK_DIR)/lockstep.log; \
		tail -n 1 $(MACRO_CHECK_DIR)/lockstep.log; \
	else \
		echo "lockstep bench on $(MACRO_CHECK_MODEL) exited $$status:"; \
		tail -n 15 $(MACRO_CHECK_DIR)/lockstep.log; exit 1; \
	fi

# The bench must refuse a model that writes with ce_in low; this target
# passes only when it does.
MACRO_NO_CE := $(MACRO_CHECK_DIR)/no_ce/$(notdir $(MACRO_CHECK_MODEL))

check-bad-macro-model:
	@mkdir -p $(dir $(MACRO_NO_CE))
	sed -f tests/cases/macro_model_no_ce.sed $(MACRO_CHECK_MODEL) > $(MACRO_NO_CE)
	@! cmp -s $(MACRO_CHECK_MODEL) $(MACRO_NO_CE) || { echo "macro_model_no_ce.sed changed nothing"; exit 1; }
	@status=0; \
	$(call macro_lockstep,$(MACRO_NO_CE),$(MACRO_CHECK_DIR)/no_ce.log) || status=$$?; \
	last=$$(tail -n 1 $(MACRO_CHECK_DIR)/no_ce.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "LOCKSTEP FAIL" ] \
			&& grep -q '^ERROR: cycle [0-9]* address 0x[0-9a-f]*: fakeram_256x128 rd_out ' $(MACRO_CHECK_DIR)/no_ce.log; then \
		grep -m 2 '^ERROR: cycle ' $(MACRO_CHECK_DIR)/no_ce.log; \
		echo "the lockstep bench refused macro_model_no_ce, as it must"; \
	elif [ "$$last" = "LOCKSTEP PASS" ]; then \
		echo "the lockstep bench passed macro_model_no_ce"; \
		tail -n 5 $(MACRO_CHECK_DIR)/no_ce.log; exit 1; \
	else \
		echo "lockstep bench on $(MACRO_NO_CE) exited $$status:"; \
		tail -n 5 $(MACRO_CHECK_DIR)/no_ce.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own measures
# ----------------------------------------------------------------------------

# Utilization, SLVT share, the M7 bands, the spare cells and the site slots
# left outside the rows, read from a stage's DEF
MEASURE_STAGE     ?= place_detail
MEASURE_BAD_STAGE ?= place_detail
MEASURE_LEFS      := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                     $(foreach flavour,L R SL,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     $(addsuffix .lef,$(MACROS)))
MEASURES           = python3 scripts/measures.py --lef $(MEASURE_LEFS) --

measures: $(LAYOUT_DIR)/$(MEASURE_STAGE).odb
	@$(MEASURES) $(LAYOUT_DIR)/$(MEASURE_STAGE).def

# The measures must refuse a layout with a band blockage gone, SLVT cells, a
# wire in a band, one spare cell gone and one row of the core gone. This
# target passes only when exactly those five miss.
check-bad-measures: $(LAYOUT_DIR)/$(MEASURE_BAD_STAGE).odb
	sed -f tests/cases/measures_bad.sed $(LAYOUT_DIR)/$(MEASURE_BAD_STAGE).def > $(LAYOUT_DIR)/measures_bad.def
	@if $(MEASURES) $(LAYOUT_DIR)/measures_bad.def > $(LAYOUT_DIR)/reports/measures_bad.txt; then \
		echo "measures passed a bad layout"; exit 1; \
	elif [ "$$(grep -c 'MISSED$$' $(LAYOUT_DIR)/reports/measures_bad.txt)" -eq 5 ] \
			&& grep -q '^spare cells .*MISSED$$' $(LAYOUT_DIR)/reports/measures_bad.txt \
			&& grep -q '^rowless sites .*MISSED$$' $(LAYOUT_DIR)/reports/measures_bad.txt; then \
		grep MISSED $(LAYOUT_DIR)/reports/measures_bad.txt; \
		echo "measures refused the bad layout, as they must"; \
	else \
		cat $(LAYOUT_DIR)/reports/measures_bad.txt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step is a make variable step_NAME holding its command. A list is a
# name L with its title L_TITLE, its steps L_STEPS and its folder L_DIR.
# Every step of a list runs, whatever failed before it, and its output goes
# to L_DIR/NAME.log; the list's lines go to L_DIR.out, ending in a count of
# its steps, and the count also to L_DIR.count.
SUB_MAKE = $(MAKE) --no-print-directory

# $(call run_steps,LIST)
define run_steps
rm -rf $($(1)_DIR) $($(1)_DIR).out $($(1)_DIR).count && mkdir -p $($(1)_DIR); \
( passed=0; failed=0; \
$(foreach step,$($(1)_STEPS), \
start=$$(date +%s); \
if $(step_$(step)) > $($(1)_DIR)/$(step).log 2>&1; then \
	passed=$$((passed + 1)); \
	echo "PASS $(step) ($$(($$(date +%s) - start)) s)"; \
else \
	failed=$$((failed + 1)); \
	tail -15 $($(1)_DIR)/$(step).log | sed 's/^/    /'; \
	echo "FAIL $(step) ($$(($$(date +%s) - start)) s, see $($(1)_DIR)/$(step).log)"; \
fi;) \
echo "$($(1)_TITLE): $$passed passed, $$failed failed"; \
echo "$$passed $$failed" > $($(1)_DIR).count ) > $($(1)_DIR).out 2>&1;
endef

# $(call run_lists,LISTS)
# Two lanes run beside each other. Each takes, in the order of LISTS, every
# list that the other has not taken yet (a lane takes a list by making its
# folder under LIST_CLAIMS, which only one can), so that two lists run at a
# time and the lane that ends first starts the next. Each list is a shell
# function, written once. Once all have ended, the lists' lines are printed
# in the order of LISTS with the count of all their steps; the target fails
# if a step failed or a list left no count. Whatever the lists read is built
# before they start.
LIST_CLAIMS = $(BUILD)/lists_$@

define run_lists
	@rm -rf $(LIST_CLAIMS) && mkdir -p $(LIST_CLAIMS); \
	$(foreach list,$(1),list_$(list) () { \
		echo "$$(date +%T) $($(list)_TITLE): $(words $($(list)_STEPS)) steps started"; \
		$(call run_steps,$(list)) \
		echo "$$(date +%T) $($(list)_TITLE): ended"; }; ) \
	lane () { for list in $(1); do \
		if mkdir $(LIST_CLAIMS)/$$list 2> /dev/null; then list_$$list; fi; \
	done; }; \
	lane & lane; wait; \
	passed=0; failed=0; \
	$(foreach list,$(1),cat $($(list)_DIR).out; \
	if read list_passed list_failed 2> /dev/null < $($(list)_DIR).count; then \
		passed=$$((passed + list_passed)); failed=$$((failed + list_failed)); \
	else \
		echo "$($(list)_TITLE): no count"; failed=$$((failed + 1)); \
	fi;) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Steps of the 1.0 GHz grade and of the layout
step_model              = python3 -m unittest discover -s model/tests -t .
step_function           = signoff run signoff/whitney_gmp.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
step_place              = $(SUB_MAKE) place
step_check              = $(SUB_MAKE) check
step_check-bad-floorplan = $(SUB_MAKE) check-bad-floorplan
step_equiv              = $(SUB_MAKE) equiv
step_early              = $(SUB_MAKE) early
# The braces send every command of a step to its log.
step_full               = { $(SUB_MAKE) gds views && signoff run signoff/whitney_gmp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
                          --out $(BUILD)/signoff/full; }
step_clock-report       = $(SUB_MAKE) clock-report CLOCK_STAGE=final
step_check-bad-clocks   = $(SUB_MAKE) check-bad-clocks
step_check-bad-tx-duty  = $(SUB_MAKE) check-bad-tx-duty
step_scan-shift         = $(SUB_MAKE) scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v
step_check-bad-scan     = $(SUB_MAKE) check-bad-scan
step_check-bad-scan-order = $(SUB_MAKE) check-bad-scan-order
step_xcheck             = $(SUB_MAKE) xcheck XCHECK_NETLIST=$(LAYOUT_DIR)/final.v
step_check-bad-xcheck   = $(SUB_MAKE) check-bad-xcheck
step_measures           = $(SUB_MAKE) measures MEASURE_STAGE=final
step_check-bad-measures = $(SUB_MAKE) check-bad-measures
step_check-bad-bench    = $(SUB_MAKE) check-bad-bench
step_hold-buffers       = $(SUB_MAKE) hold-buffers
step_check-bad-hold-buffers = $(SUB_MAKE) check-bad-hold-buffers
step_check-handoff-sdc      = $(SUB_MAKE) check-handoff-sdc
step_check-bad-handoff-sdc  = $(SUB_MAKE) check-bad-handoff-sdc
step_check-bad-handoff-derate = $(SUB_MAKE) check-bad-handoff-derate
step_check-bad-extra-bench  = $(SUB_MAKE) check-bad-extra-bench
step_check-timing-model     = $(SUB_MAKE) check-timing-model
step_check-bad-timing-model = $(SUB_MAKE) check-bad-timing-model
step_lane-slack             = $(SUB_MAKE) lane-slack
step_check-bad-lane-slack   = $(SUB_MAKE) check-bad-lane-slack
step_check-pin-plan         = $(SUB_MAKE) check-pin-plan
step_check-bad-pin-plan     = $(SUB_MAKE) check-bad-pin-plan
step_ci-pin-plan            = $(SUB_MAKE) check-pin-plan PIN_PLAN_STAGE=place_detail
step_check-grade-design     = $(SUB_MAKE) check-grade-design
step_check-bad-grade-design = $(SUB_MAKE) check-bad-grade-design

# Steps of derivative B, on its own layout
VARIANT_B := VARIANT=b
step_function-b         = signoff run signoff/whitney_gmp_b.toml --only $(CI_CHECKS) --out $(BUILD)/b/signoff/ci
step_place-b            = $(SUB_MAKE) place $(VARIANT_B)
step_check-b            = $(SUB_MAKE) check $(VARIANT_B)
step_check-bad-floorplan-b = $(SUB_MAKE) check-bad-floorplan $(VARIANT_B)
step_ci-pin-plan-b      = $(SUB_MAKE) check-pin-plan PIN_PLAN_STAGE=place_detail $(VARIANT_B)
step_equiv-b            = $(SUB_MAKE) equiv $(VARIANT_B)
step_early-b            = $(SUB_MAKE) early $(VARIANT_B)
step_check-pin-plan-b   = $(SUB_MAKE) check-pin-plan-b
step_check-bad-pin-plan-b = $(SUB_MAKE) check-bad-pin-plan-b
step_check-macro-names  = $(SUB_MAKE) check-macro-names
step_check-bad-macro-names = $(SUB_MAKE) check-bad-macro-names
step_check-macro-model  = $(SUB_MAKE) check-macro-model
step_check-bad-macro-model = $(SUB_MAKE) check-bad-macro-model
step_full-b             = { $(SUB_MAKE) gds views $(VARIANT_B) && \
                          signoff run signoff/whitney_gmp_b.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/b/signoff/full; }
step_clock-report-b     = $(SUB_MAKE) clock-report CLOCK_STAGE=final $(VARIANT_B)
step_scan-shift-b       = $(SUB_MAKE) scan-shift $(VARIANT_B) SCAN_NETLIST=$(BUILD)/b/layout/final.v
step_xcheck-b           = $(SUB_MAKE) xcheck $(VARIANT_B) XCHECK_NETLIST=$(BUILD)/b/layout/final.v
step_measures-b         = $(SUB_MAKE) measures MEASURE_STAGE=final $(VARIANT_B)
step_hold-buffers-b     = $(SUB_MAKE) hold-buffers $(VARIANT_B)
step_check-handoff-sdc-b = $(SUB_MAKE) check-handoff-sdc $(VARIANT_B)
step_check-bad-handoff-derate-b = $(SUB_MAKE) check-bad-handoff-derate $(VARIANT_B)
step_check-timing-model-b = $(SUB_MAKE) check-timing-model $(VARIANT_B)
step_check-bad-timing-model-b = $(SUB_MAKE) check-bad-timing-model $(VARIANT_B)
step_lane-slack-b       = $(SUB_MAKE) lane-slack $(VARIANT_B)
step_check-pin-plan-b-final = $(SUB_MAKE) check-pin-plan $(VARIANT_B)
step_check-bad-pin-plan-b-final = $(SUB_MAKE) check-bad-pin-plan $(VARIANT_B)

# Steps of the 1.1 GHz grade, on the same layout
GRADE_1100 := GRADE=whitney_gmp_1100mhz
step_function-1100mhz          = signoff run signoff/whitney_gmp_1100mhz.toml --only $(CI_CHECKS_1100) --out $(BUILD)/signoff/ci_1100mhz
step_early-1100mhz             = $(SUB_MAKE) early $(GRADE_1100)
step_full-1100mhz              = { $(SUB_MAKE) gds views $(GRADE_1100) && \
                                 signoff run signoff/whitney_gmp_1100mhz.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full_1100mhz; }
step_clock-report-1100mhz      = $(SUB_MAKE) clock-report CLOCK_STAGE=final $(GRADE_1100)
step_check-handoff-sdc-1100mhz = $(SUB_MAKE) check-handoff-sdc $(GRADE_1100)
step_check-timing-model-1100mhz = $(SUB_MAKE) check-timing-model $(GRADE_1100)
step_lane-slack-1100mhz        = $(SUB_MAKE) lane-slack $(GRADE_1100)

# Steps of B's 1.1 GHz grade, on B's layout
GRADE_B_1100 := $(VARIANT_B) GRADE=whitney_gmp_b_1100mhz
step_function-b-1100mhz        = signoff run signoff/whitney_gmp_b_1100mhz.toml --only $(CI_CHECKS_1100) \
                                 --out $(BUILD)/b/signoff/ci_1100mhz
step_early-b-1100mhz           = $(SUB_MAKE) early $(GRADE_B_1100)
step_full-b-1100mhz            = { $(SUB_MAKE) gds views $(GRADE_B_1100) && \
                                 signoff run signoff/whitney_gmp_b_1100mhz.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/b/signoff/full_1100mhz; }
step_clock-report-b-1100mhz    = $(SUB_MAKE) clock-report CLOCK_STAGE=final $(GRADE_B_1100)
step_check-handoff-sdc-b-1100mhz = $(SUB_MAKE) check-handoff-sdc $(GRADE_B_1100)
step_check-bad-handoff-derate-b-1100mhz = $(SUB_MAKE) check-bad-handoff-derate $(GRADE_B_1100)
step_check-timing-model-b-1100mhz = $(SUB_MAKE) check-timing-model $(GRADE_B_1100)
step_lane-slack-b-1100mhz      = $(SUB_MAKE) lane-slack $(GRADE_B_1100)

# Continuous integration: the function checks of every grade of both
# variants beside their layouts through placement at the implementation
# period, with the early checks of every grade
CI_TITLE        := function
CI_STEPS        := model function check-bad-bench check-grade-design check-bad-grade-design function-1100mhz \
                   check-macro-model check-bad-macro-model check-pin-plan-b check-bad-pin-plan-b \
                   check-bad-extra-bench function-b function-b-1100mhz
CI_DIR          := $(BUILD)/ci
CI_LAYOUT_TITLE := layout
CI_LAYOUT_STEPS := place check check-bad-floorplan ci-pin-plan equiv early early-1100mhz \
                   check-macro-names check-bad-macro-names \
                   place-b check-b check-bad-floorplan-b ci-pin-plan-b equiv-b early-b early-b-1100mhz
CI_LAYOUT_DIR   := $(BUILD)/ci_layout
# Mutants and coverage run on the 1.0 GHz configurations, whose extra bench
# holds every extra run.
CI_CHECKS       := lock,design,bench,mutants,coverage
CI_CHECKS_1100  := lock,design,bench

ci: | $(BUILD)
	$(call run_lists,CI CI_LAYOUT)

# Full sign-off from the RTL to the GDS of both variants at both grades: the
# command and the own checks, in four lists on the layouts, GDS and views of
# every grade built first
SIGNOFF_TITLE := 1.0 GHz
SIGNOFF_STEPS := full clock-report check-bad-clocks check-bad-tx-duty scan-shift check-bad-scan check-bad-scan-order \
                 xcheck check-bad-xcheck measures check-bad-measures \
                 hold-buffers check-bad-hold-buffers check-bad-bench \
                 check-handoff-sdc check-bad-handoff-sdc check-bad-handoff-derate \
                 check-timing-model check-bad-timing-model check-bad-extra-bench \
                 lane-slack check-bad-lane-slack check-pin-plan check-bad-pin-plan \
                 check-grade-design check-bad-grade-design
SIGNOFF_DIR   := $(BUILD)/signoff_steps
# Two sign-offs run side by side on seven cores each, which also bounds
# their memory: with every core each, their mutant builds and a third run
# beside them exhausted the 48 GB of the machine.
SIGNOFF_JOBS  ?= 7
# The four sign-offs apply the release bars, so that nothing may be open.
SIGNOFF_FLAGS ?= --release
SIGNOFF_1100_TITLE := 1.1 GHz
SIGNOFF_1100_STEPS := full-1100mhz clock-report-1100mhz check-handoff-sdc-1100mhz check-timing-model-1100mhz \
                      lane-slack-1100mhz
SIGNOFF_1100_DIR   := $(BUILD)/signoff_steps_1100mhz
SIGNOFF_B_TITLE    := B 1.0 GHz
SIGNOFF_B_STEPS    := full-b clock-report-b scan-shift-b xcheck-b measures-b hold-buffers-b \
                      check-handoff-sdc-b check-bad-handoff-derate-b check-timing-model-b check-bad-timing-model-b lane-slack-b \
                      check-pin-plan-b-final check-bad-pin-plan-b-final check-pin-plan-b check-bad-pin-plan-b \
                      check-macro-model check-bad-macro-model check-macro-names check-bad-macro-names
SIGNOFF_B_DIR      := $(BUILD)/signoff_steps_b
SIGNOFF_B_1100_TITLE := B 1.1 GHz
SIGNOFF_B_1100_STEPS := full-b-1100mhz clock-report-b-1100mhz check-handoff-sdc-b-1100mhz \
                        check-bad-handoff-derate-b-1100mhz check-timing-model-b-1100mhz lane-slack-b-1100mhz
SIGNOFF_B_1100_DIR   := $(BUILD)/signoff_steps_b_1100mhz

.PHONY: layout-views

# The layout, its GDS and shared views, and the constraints and timing
# models of each of the variant's grades: whitney_gmp and
# whitney_gmp_1100mhz, or whitney_gmp_b and whitney_gmp_b_1100mhz
GRADES := $(LEVEL) $(LEVEL)_1100mhz

layout-views: $(GDS_DIR)/$(LEVEL).gds $(addprefix $(VIEW_DIR)/$(LEVEL),.lef .v .spef)
	@for grade in $(GRADES); do $(SUB_MAKE) views GRADE=$$grade || exit 1; done

# B's layout is built beside 2.0's, on cores of its own; together they
# peaked at 31 GB, so no sign-off runs beside them. A sign-off then takes
# about 14 GB and seven cores of the machine's 47 GB and 15 cores: two run
# at a time (28 GB, 14 cores), and a third would need 42 GB and 21 cores.
# Each list holds one sign-off, so the four lists run two at a time.
signoff: | $(BUILD)
	@status=0; \
	$(SUB_MAKE) layout-views > $(BUILD)/layout_views.log 2>&1 & \
	$(SUB_MAKE) layout-views $(VARIANT_B) > $(BUILD)/layout_views_b.log 2>&1 || status=1; \
	wait $$! || status=1; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/layout_views.log $(BUILD)/layout_views_b.log; exit 1; fi
	$(call run_lists,SIGNOFF SIGNOFF_B SIGNOFF_1100 SIGNOFF_B_1100)
