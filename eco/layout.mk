# ============================================================================
# layout.mk    Metal-only change on the released layouts
# ============================================================================

ECO_DIR          ?= $(BUILD)/eco
ECO_LAYOUT       := $(ECO_DIR)/layout
ECO_CHANGE_LIST  := eco/change_list_$(VARIANT).tcl
ECO_COMMON       := $(call hash,$(ECO_CHANGE_LIST) flow/load.tcl flow/settings.tcl $(FUNC_SDC))
KIT_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR          := $(FLOW_HOME)/platforms/asap7/lef

# Released final DEFs (runs R13): a metal-only change fits only these.
RELEASED_BASE_MD5_base := 203a20450a1dc49ac663aedfe7f6bef7
RELEASED_BASE_MD5_b    := 9f0fdf16d01adc1672672755ea900a6d
RELEASED_BASE_MD5      := $(RELEASED_BASE_MD5_$(VARIANT))
base_check = test "$$(md5sum < $(1) | cut -d ' ' -f 1)" = $(RELEASED_BASE_MD5) \
             || { echo "$(1) is not release 2.2's final DEF of $(LEVEL) (MD5 $(RELEASED_BASE_MD5))"; exit 1; }

.PHONY: eco-change-list eco-check-change-list eco-layout eco-final eco-timing eco-check-bad-base

# ----------------------------------------------------------------------------
# Change list, written from the released layout
# ----------------------------------------------------------------------------

eco-change-list: $(LAYOUT_DIR)/final.odb
	@$(call base_check,$(LAYOUT_DIR)/final.def)
	python3 eco/change_list.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(KIT_LIB_DIR) $(VARIANT) $(ECO_CHANGE_LIST)

# The committed list must be the one the generator writes from the layout.
eco-check-change-list: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	@python3 eco/change_list.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(KIT_LIB_DIR) $(VARIANT) \
		$(ECO_DIR)/change_list_$(VARIANT).tcl
	@cmp $(ECO_CHANGE_LIST) $(ECO_DIR)/change_list_$(VARIANT).tcl \
		|| { echo "$(ECO_CHANGE_LIST) differs from the generator's"; exit 1; }

# ----------------------------------------------------------------------------
# Change, timing, routing and assembly
# ----------------------------------------------------------------------------

eco-layout: $(ECO_LAYOUT)/eco.odb

$(ECO_LAYOUT)/start.odb: $(call hash,$(LAYOUT_DIR)/final.odb)
	@$(call base_check,$(LAYOUT_DIR)/final.def)
	@mkdir -p $(ECO_LAYOUT)/reports
	cp $(LAYOUT_DIR)/final.odb $@
	cp $(LAYOUT_DIR)/cts.odb $(ECO_LAYOUT)/cts.odb
	cp $(LAYOUT_DIR)/reports/scan_chains.txt $(ECO_LAYOUT)/reports/scan_chains.txt

# The comparison must refuse a base DEF with one cell moved up by a row.
eco-check-bad-base: $(LAYOUT_DIR)/final.odb
	sed -f tests/cases/eco_base_moved.sed $(LAYOUT_DIR)/final.def > $(LAYOUT_DIR)/eco_base_moved.def
	@! cmp -s $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/eco_base_moved.def || { echo "eco_base_moved.sed changed nothing"; exit 1; }
	@if ( $(call base_check,$(LAYOUT_DIR)/eco_base_moved.def) ) > $(LAYOUT_DIR)/reports/eco_base_moved.txt 2>&1; then \
		echo "the base comparison passed a moved cell"; exit 1; \
	else \
		cat $(LAYOUT_DIR)/reports/eco_base_moved.txt; \
		echo "the base comparison refused the moved cell, as it must"; \
	fi

ECO_RUN = env FLOW_BUILD=$(abspath $(ECO_LAYOUT)) ECO_CHANGE_LIST=$(abspath $(ECO_CHANGE_LIST))

# $(call eco_stage,NAME,INPUTS,OUTPUT)
define eco_stage
$(ECO_LAYOUT)/$(3): $(call hash,$(2) eco/$(1).tcl) $(ECO_COMMON)
	@echo "== eco $(1)"
	@/usr/bin/time -f "$(1): %e s, %M kB" -o $(ECO_LAYOUT)/reports/$(1).time \
		$(ECO_RUN) $(LAYOUT) eco/$(1).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
		|| { grep -E "Error|ERROR|^[a-z_]+: " $(ECO_LAYOUT)/$(1).log | tail -20; exit 1; }
	@cat $(ECO_LAYOUT)/reports/$(1).time
endef

# The own checks run 2.2's rules on the ECO's folder, where the stages
# below would name other files.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))

$(eval $(call eco_stage,change,$(ECO_LAYOUT)/start.odb,change.odb))

# The change is accepted only when the changed registers meet at SS and FF,
# each corner in a session of its own, before anything is routed.
ECO_TIMING = $(ECO_RUN) ECO_TIMING_STAGE=$(1) ECO_TIMING_CORNER=$(2) \
             $(LAYOUT) eco/timing.tcl > $(ECO_LAYOUT)/timing_$(1)_$(2).log 2>&1 \
             || { grep -E "Error|ERROR|^[a-z_]+: " $(ECO_LAYOUT)/timing_$(1)_$(2).log | tail -20; exit 1; }

define eco_timing_change
$(ECO_LAYOUT)/reports/timing_change_$(1).txt: $(call hash,$(ECO_LAYOUT)/change.odb eco/timing.tcl)
	@$$(call ECO_TIMING,change,$(1))
	@head -8 $$@
endef
$(foreach corner,SS FF,$(eval $(call eco_timing_change,$(corner))))

# ECO_ROUTE=keep (release 2.3.1, the default) keeps the touched nets'
# wiring less what served only the pins that left them, and joins the new
# pins to it on M1 to M4: keep_plan writes the kept DEF, keep_route's passes
# route the new connections and keep_splice adds them to the kept DEF.
# ECO_ROUTE=relay is release 2.3's stage, which lays the touched nets anew
# from M2 up to the highest layer of their old wiring; 2.3's layouts are
# built from its release commit, and relay needs an ECO_DIR of its own.
ECO_ROUTE ?= keep
KEEP_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

ifeq ($(ECO_ROUTE),keep)

$(ECO_LAYOUT)/kept.def: $(call hash,$(ECO_LAYOUT)/change.odb $(ECO_LAYOUT)/reports/timing_change_SS.txt \
		$(ECO_LAYOUT)/reports/timing_change_FF.txt eco/keep_plan.py)
	@$(call base_check,$(LAYOUT_DIR)/final.def)
	python3 eco/keep_plan.py $(ECO_LAYOUT)/change.def $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/reports/change_nets.txt \
		$(ECO_LAYOUT)/reports $@ $(KEEP_LEFS)

$(ECO_LAYOUT)/keep_route.nets: $(call hash,$(ECO_LAYOUT)/kept.def eco/keep_route.py eco/keep_route.tcl \
		eco/hold.tcl eco/keep_splice.py) $(ECO_COMMON)
	@echo "== eco keep_route"
	@/usr/bin/time -f "keep_route: %e s, %M kB" -o $(ECO_LAYOUT)/reports/keep_route.time \
		python3 eco/keep_route.py $(ECO_LAYOUT) $(LEF_DIR) -- $(ECO_RUN) $(LAYOUT) eco/keep_route.tcl
	@cat $(ECO_LAYOUT)/reports/keep_route.time

# A trial of the routing form on some nets alone (TRIAL_NETS), for records
.PHONY: eco-keep-trial
eco-keep-trial: $(ECO_LAYOUT)/kept.def
	python3 eco/keep_route.py $(ECO_LAYOUT) $(LEF_DIR) --trial $(TRIAL_NETS) -- $(ECO_RUN) $(LAYOUT) eco/keep_route.tcl

$(ECO_LAYOUT)/eco.def: $(call hash,$(ECO_LAYOUT)/keep_route.nets eco/keep_splice.py)
	python3 eco/keep_splice.py $(ECO_LAYOUT)/kept.def $(ECO_LAYOUT)/keep_route.nets $@

else

$(eval $(call eco_stage,route,$(ECO_LAYOUT)/change.odb $(ECO_LAYOUT)/reports/timing_change_SS.txt \
	$(ECO_LAYOUT)/reports/timing_change_FF.txt eco/hold.tcl,route.def))

$(ECO_LAYOUT)/eco.def: $(call hash,$(ECO_LAYOUT)/route.def eco/splice.py)
	python3 eco/splice.py $(ECO_LAYOUT)/change.def $(ECO_LAYOUT)/route.def $(ECO_LAYOUT)/reports/change_nets.txt $@

endif

$(eval $(call eco_stage,assemble,$(ECO_LAYOUT)/eco.def,eco.odb))

endif

# ----------------------------------------------------------------------------
# Final database, GDS and views
# ----------------------------------------------------------------------------

ECO_GDS_DIR  := $(ECO_DIR)/final
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_SIM_DIR  := $(ECO_DIR)/sim
ECO_FINAL_V  := $(ECO_LAYOUT)/final.v

# Stages ahead of eco.odb, which the ECO's folder must never run
ECO_BARRED := $(addprefix flow/,$(addsuffix .tcl,floorplan floorplan_b pdn scan_insert place_global spare_cells \
              scan_stitch place_detail cts route_global route_detail route_eco))

# 2.2's rules on the ECO's folder: make takes eco.odb and the tree stage as
# they stand (-o), since 2.2's chain would remake them.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/eco.odb -o $(ECO_LAYOUT)/cts.odb \
           LAYOUT_DIR=$(ECO_LAYOUT) GDS_DIR=$(ECO_GDS_DIR) VIEW_DIR=$(ECO_VIEW_DIR) SIM_DIR=$(ECO_SIM_DIR) \
           SCAN_NETLIST=$(ECO_FINAL_V) XCHECK_NETLIST=$(ECO_FINAL_V) \
           CLOCK_STAGE=final CLOCK_BAD_STAGE=final MEASURE_STAGE=final MEASURE_BAD_STAGE=final \
           CHECK_STAGE=final PIN_PLAN_STAGE=final

# Each grade's views are made in a make of their own, each with the -o
# flags, which sub-makes do not inherit. A dry run first shows that no
# stage ahead of eco.odb would run.
ECO_FINAL_TARGETS = final gds $(addprefix $(ECO_VIEW_DIR)/$(LEVEL),.lef .v .spef)

eco-final: $(ECO_LAYOUT)/eco.odb
	@for grade in $(GRADES); do \
		! $(ECO_MAKE) -n $(ECO_FINAL_TARGETS) views GRADE=$$grade 2>&1 | grep -F $(addprefix -e ,$(ECO_BARRED)) \
			|| { echo "eco-final: 2.2's stages would remake $(ECO_LAYOUT)/eco.odb"; exit 1; }; \
	done
	@for grade in $(GRADES); do $(ECO_MAKE) $(ECO_FINAL_TARGETS) views GRADE=$$grade || exit 1; done

# The changed registers on the routed database at both corners and both
# periods, for the run records
eco-timing: eco-final
	@status=0; for period in 909 1000; do for corner in SS FF; do \
		CORE_PERIOD_PS=$$period ECO_TIMING_NAME=timing_final_$${corner}_$$period \
			$(call ECO_TIMING,final,$$corner) || status=1; \
		echo "at $$period ps:"; head -10 $(ECO_LAYOUT)/reports/timing_final_$${corner}_$$period.txt; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Checks of the ECO's database
# ----------------------------------------------------------------------------

# 2.2's own checks
ECO_OWN_CHECKS := clock-report scan-shift xcheck measures hold-buffers check-handoff-sdc check-bad-handoff-derate \
                  check-timing-model lane-slack check-pin-plan

.PHONY: eco-lef eco-check-bad-lef eco-final-errata $(addprefix eco-own-,$(ECO_OWN_CHECKS))

# The abstract keeps 2.2's size and pins; obstructions follow the changed
# wiring and are reported.
ECO_LEF := $(ECO_VIEW_DIR)/$(LEVEL).lef

eco-lef: $(ECO_LEF) $(VIEW_DIR)/$(LEVEL).lef
	@python3 scripts/lef_pins.py $(VIEW_DIR)/$(LEVEL).lef $(ECO_LEF)

# The comparison must refuse an abstract with one pin shape moved.
eco-check-bad-lef: $(ECO_LEF) $(VIEW_DIR)/$(LEVEL).lef
	@sed -f tests/cases/eco_lef_pin_moved.sed $(ECO_LEF) > $(ECO_DIR)/eco_lef_pin_moved.lef
	@! cmp -s $(ECO_LEF) $(ECO_DIR)/eco_lef_pin_moved.lef || { echo "eco_lef_pin_moved.sed changed nothing"; exit 1; }
	@if python3 scripts/lef_pins.py $(VIEW_DIR)/$(LEVEL).lef $(ECO_DIR)/eco_lef_pin_moved.lef > $(ECO_DIR)/eco_lef_pin_moved.txt 2>&1; then \
		echo "the abstract comparison passed a moved pin"; exit 1; \
	else \
		tail -2 $(ECO_DIR)/eco_lef_pin_moved.txt; echo "the abstract comparison refused the moved pin, as it must"; \
	fi

# The errata run on the ECO's final netlist, with the cells' models
eco-final-errata: $(ECO_LAYOUT)/final.odb
	@$(MAKE) --no-print-directory eco-gate-errata NETLIST=$(ECO_FINAL_V)

# 2.2's own checks on the ECO's folder, at the grade given
$(addprefix eco-own-,$(ECO_OWN_CHECKS)): eco-own-%: $(ECO_LAYOUT)/eco.odb
	@$(ECO_MAKE) $*

# ----------------------------------------------------------------------------
# Sign-off lists of the ECO
# ----------------------------------------------------------------------------

# The four ECO configurations and 2.2's own checks on each ECO database, in
# lists of make signoff (Makefile), which builds every ECO database first.
# The ECO configurations are the release, so their sign-offs apply the
# release bars.
step_eco-full            = signoff run signoff/whitney_gmp_eco.toml --release -j $(SIGNOFF_JOBS) \
                           --out $(BUILD)/signoff/eco_full
step_eco-full-1100mhz    = signoff run signoff/whitney_gmp_1100mhz_eco.toml --release -j $(SIGNOFF_JOBS) \
                           --out $(BUILD)/signoff/eco_full_1100mhz
step_eco-full-b          = signoff run signoff/whitney_gmp_b_eco.toml --release -j $(SIGNOFF_JOBS) \
                           --out $(BUILD)/b/signoff/eco_full
step_eco-full-b-1100mhz  = signoff run signoff/whitney_gmp_b_1100mhz_eco.toml --release -j $(SIGNOFF_JOBS) \
                           --out $(BUILD)/b/signoff/eco_full_1100mhz
ECO_LAYOUT_STEPS := eco-timing eco-check-change-list eco-check-bad-base eco-check-bad-change eco-check-bad-timing \
                    eco-lef eco-check-bad-lef eco-final-errata \
                    $(addprefix eco-own-,$(ECO_OWN_CHECKS))
ECO_GRADE_STEPS  := clock-report check-handoff-sdc check-timing-model lane-slack
$(foreach step,$(ECO_LAYOUT_STEPS),$(eval step_$(step) = $$(SUB_MAKE) $(step)) \
	$(eval step_$(step)-b = $$(SUB_MAKE) $(step) VARIANT=b))
$(foreach step,$(ECO_GRADE_STEPS),$(eval step_eco-own-$(step)-1100mhz = $$(SUB_MAKE) eco-own-$(step) \
	GRADE=whitney_gmp_1100mhz) $(eval step_eco-own-$(step)-b-1100mhz = $$(SUB_MAKE) eco-own-$(step) \
	VARIANT=b GRADE=whitney_gmp_b_1100mhz))
step_eco-own-check-bad-handoff-derate-b-1100mhz = $(SUB_MAKE) eco-own-check-bad-handoff-derate VARIANT=b \
                                                  GRADE=whitney_gmp_b_1100mhz

SIGNOFF_ECO_TITLE       := 2.3 ECO of 2.0, 1.0 GHz
SIGNOFF_ECO_STEPS       := eco-full $(ECO_LAYOUT_STEPS)
SIGNOFF_ECO_DIR         := $(BUILD)/signoff_steps_eco
SIGNOFF_ECO_1100_TITLE  := 2.3 ECO of 2.0, 1.1 GHz
SIGNOFF_ECO_1100_STEPS  := eco-full-1100mhz $(ECO_GRADE_STEPS:%=eco-own-%-1100mhz)
SIGNOFF_ECO_1100_DIR    := $(BUILD)/signoff_steps_eco_1100mhz
SIGNOFF_ECO_B_TITLE     := 2.3 ECO of B, 1.0 GHz
SIGNOFF_ECO_B_STEPS     := eco-full-b $(ECO_LAYOUT_STEPS:%=%-b)
SIGNOFF_ECO_B_DIR       := $(BUILD)/signoff_steps_eco_b
SIGNOFF_ECO_B_1100_TITLE := 2.3 ECO of B, 1.1 GHz
SIGNOFF_ECO_B_1100_STEPS := eco-full-b-1100mhz $(ECO_GRADE_STEPS:%=eco-own-%-b-1100mhz) \
                            eco-own-check-bad-handoff-derate-b-1100mhz
SIGNOFF_ECO_B_1100_DIR  := $(BUILD)/signoff_steps_eco_b_1100mhz

# Close-up of the spares taken and the nets routed again, for the README
.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT)/final.odb
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_NETS=$(ECO_LAYOUT)/reports/change_nets.txt \
		PICTURE_FILE=doc/layout_eco_$(VARIANT)_close.jpg ECO_CHANGE_LIST=$(abspath $(ECO_CHANGE_LIST)) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Refusals of the change and timing stages
# ----------------------------------------------------------------------------

.PHONY: eco-check-bad-change eco-check-bad-timing

# The change stage must refuse a list that leaves a used spare's input on
# its tie net.
ECO_BAD_CHANGE := $(ECO_DIR)/bad_change

eco-check-bad-change: $(ECO_LAYOUT)/start.odb
	@rm -rf $(ECO_BAD_CHANGE) && mkdir -p $(ECO_BAD_CHANGE)/reports
	@cp $(ECO_LAYOUT)/start.odb $(ECO_BAD_CHANGE)/
	@sed -f tests/cases/eco_input_left.sed $(ECO_CHANGE_LIST) > $(ECO_BAD_CHANGE)/change_list.tcl
	@! cmp -s $(ECO_CHANGE_LIST) $(ECO_BAD_CHANGE)/change_list.tcl || { echo "eco_input_left.sed changed nothing"; exit 1; }
	@if env FLOW_BUILD=$(abspath $(ECO_BAD_CHANGE)) ECO_CHANGE_LIST=$(abspath $(ECO_BAD_CHANGE))/change_list.tcl \
			$(LAYOUT) eco/change.tcl > $(ECO_BAD_CHANGE)/change.log 2>&1; then \
		echo "the change stage passed a spare input left on its tie"; exit 1; \
	elif grep -q 'is left on' $(ECO_BAD_CHANGE)/change.log; then \
		grep -m 1 'is left on' $(ECO_BAD_CHANGE)/change.log; \
		echo "the change stage refused the input left on its tie, as it must"; \
	else \
		tail -5 $(ECO_BAD_CHANGE)/change.log; exit 1; \
	fi

# The timing stage must refuse the change list at an 800 ps core clock.
eco-check-bad-timing: $(ECO_LAYOUT)/change.odb
	@if $(ECO_RUN) ECO_TIMING_STAGE=change ECO_TIMING_CORNER=SS ECO_TIMING_NAME=timing_bad_800 CORE_PERIOD_PS=800 \
			$(LAYOUT) eco/timing.tcl > $(ECO_LAYOUT)/timing_bad_800.log 2>&1; then \
		echo "the timing stage passed the change at 800 ps"; exit 1; \
	elif grep -q MISSED $(ECO_LAYOUT)/reports/timing_bad_800.txt; then \
		grep MISSED $(ECO_LAYOUT)/reports/timing_bad_800.txt | head -3; \
		echo "the timing stage refused the change at 800 ps, as it must"; \
	else \
		tail -5 $(ECO_LAYOUT)/timing_bad_800.log; exit 1; \
	fi
