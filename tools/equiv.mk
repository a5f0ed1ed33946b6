# ============================================================================
# equiv.mk    Proof of a netlist against the RTL with eqcheck
# ============================================================================

EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_GROUPS   = SIMPLE_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                 AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_MACROS   = $(MACROS)
EQUIV_LIBS     = $(foreach flavour,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour),$(EQUIV_GROUPS)))) \
                 $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,$(EQUIV_MACROS)))
EQUIV_WALL    ?= 1200
REFERENCE      = gatesyn ref
EQUIV_SCRIPTS  = tools/equiv.mk tools/equiv_job.yaml.in

# Every x of the reference must be matched whatever it holds
EQUIV_GOLDEN_X ?= free

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# $(call prove_equal,DIR,NETLIST,STAGES,TOP,CLOCKS,HELD,ABSENT_PORTS,RTL)
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder of DIR with every input in DIR/in.
define prove_equal
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "== equiv"
	@$(REFERENCE) --top $(4) $(addprefix -D ,$(DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(7)) \
		--findings $(1)/findings.txt -o $(1)/in/ref.v $(8) > $(1)/reference.log 2>&1 \
		|| { tail -20 $(1)/reference.log; exit 1; }
	@sed $(foreach port,$(7),-e '/^ *$(port),$$/d' -e 's/^\( *\)output\( \[[0-9]*:[0-9]*\]\)\{0,1\} $(port);$$/\1wire\2 $(port);/') \
		$(2) > $(1)/in/net.v
	@! grep -n -E '^ *(output.* ($(subst $(space),|,$(7)));|($(subst $(space),|,$(7)))\);)$$' $(1)/in/net.v \
		|| { echo "equiv: a port to leave out is still in $(1)/in/net.v"; exit 1; }
	@cp -r $(3) $(1)/in/stages
	@sed -e "s|@TOP@|$(4)|" \
	    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	    -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(5))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(6))))|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" \
	    tools/equiv_job.yaml.in > $(1)/job.yaml
	@status=0; \
	(cd "$$(cd $(1) && pwd -P)" && /usr/bin/time -f "equiv: %e s, %M kB" -o equiv.time \
		$(PIN) $(PROVE) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	cat $(1)/equiv.time; \
	grep -h "Verdict:" $(1)/eqcheck.out | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then \
		tail -20 $(1)/eqcheck.out; \
		echo "equiv: eqcheck exit $$status, see $(1)/report.json"; \
		exit 1; \
	fi
endef
