# Timing and clocks across the levels

LEVELS_STA ?= sta
LEVELS_JOBS ?= 2
LEVELS_BUILD ?= build/levels
LEVELS_LIBERTY := build/levels/liberty
LEVELS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LEVELS_MODES ?= func shift
LEVELS_CORNERS ?= SS FF
LEVELS_SKEW_PCT ?= 5
LEVELS_HOLD_BOUND_PS ?= 3

# Final netlists and parasitics: each level's whole sign-off run by default,
# or the layout flow's final copies with LEVELS_SOURCE=flow. The kit has one
# set of RC rules, so the flow's single SPEF serves every corner.
LEVELS_SOURCE ?= signoff
LEVELS_SIGNOFF_SUFFIX ?= .full
LEVELS_PARTITIONS := u_lane0 u_lane1 u_lane2 u_lane3 u_row_builder
levels_level = $(if $(filter u_lane%,$(1)),bvp_lane,$(if $(filter u_row_builder,$(1)),bvp_row_builder,bvp_top))
levels_signoff_dir = $(or $(LEVELS_SIGNOFF_DIR_$(1)),build/signoff/$(1)$(LEVELS_SIGNOFF_SUFFIX))
levels_netlist = $(or $(LEVELS_NETLIST_$(1)),$(if $(filter flow,$(LEVELS_SOURCE)),\
  build/$(1)/final/$(1).v,$(call levels_signoff_dir,$(1))/layout/final.v))
levels_spef = $(or $(LEVELS_SPEF_$(1)),$(if $(filter flow,$(LEVELS_SOURCE)),\
  build/$(call levels_level,$(1))/final/$(call levels_level,$(1)).spef,\
  $(call levels_signoff_dir,$(call levels_level,$(1)))/parasitics/$(2).spef))
levels_netlists = bvp_lane $(call levels_netlist,bvp_lane) bvp_row_builder $(call levels_netlist,bvp_row_builder) \
  bvp_top $(call levels_netlist,bvp_top)
levels_spefs = $(foreach instance,top $(LEVELS_PARTITIONS),$(instance) $(call levels_spef,$(instance),$(1)))
LEVELS_SDC_func ?= constraints/bvp_top.func.sdc
LEVELS_SDC_shift ?= constraints/bvp_top.shift.sdc

# Clock gate views without the condition on their clock arcs
LEVELS_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,\
  $(LEVELS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LEVELS_LIBERTY)/%.lib: $(LEVELS_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# One timer session for a mode and a corner
# The session writes its log, and failures.txt only when it ends cleanly.
define levels_session
	@mkdir -p $(3)
	@rm -f $(3)/summary.tsv $(3)/failures.txt
	@echo "$(1): $(2) started, log in $(3)/sta.log"
	@( LEVELS_MODE=$(word 1,$(subst _, ,$(2))) LEVELS_CORNER=$(word 2,$(subst _, ,$(2))) \
	  LEVELS_PLATFORM=$(LEVELS_PLATFORM) LEVELS_LIBERTY=$(LEVELS_LIBERTY) LEVELS_FLOW=flow \
	  LEVELS_NETLISTS="$(levels_netlists)" LEVELS_SPEFS="$(call levels_spefs,$(word 2,$(subst _, ,$(2))))" \
	  LEVELS_SDC="$(LEVELS_SDC_$(word 1,$(subst _, ,$(2))))" LEVELS_SKEW_PCT=$(LEVELS_SKEW_PCT) LEVELS_HOLD_BOUND_PS=$(LEVELS_HOLD_BOUND_PS) LEVELS_OUT=$(3) \
	  $(LEVELS_STA) -no_splash -exit flow/$(4).tcl; echo $$? > $(3)/status ) 2>&1 \
	  | tee $(3)/sta.log | grep --line-buffered "^levels: \|^Error" | sed -u "s/^levels:/$(1): $(2):/"
	@test "$$(cat $(3)/status)" = 0 || echo "$(1): $(2) stopped with status $$(cat $(3)/status)"
endef

LEVELS_FLAT_SESSIONS := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(mode)_$(corner)))
LEVELS_CLOCK_SESSIONS := $(foreach corner,$(LEVELS_CORNERS),func_$(corner))

.PHONY: flat-timing level-clocks flat-timing-short-period level-clocks-wrong-spef levels-inputs \
        $(addprefix levels-flat-,$(LEVELS_FLAT_SESSIONS)) $(addprefix levels-clocks-,$(LEVELS_CLOCK_SESSIONS))

# Check that every netlist, parasitics file and constraint file is there
levels-inputs:
	@missing=0; \
	for file in $(filter-out bvp_lane bvp_row_builder bvp_top,$(levels_netlists)) \
	            $(foreach corner,$(LEVELS_CORNERS),$(filter-out top $(LEVELS_PARTITIONS),$(call levels_spefs,$(corner)))) \
	            $(foreach mode,$(LEVELS_MODES),$(LEVELS_SDC_$(mode))); do \
	  if [ ! -f $$file ]; then echo "levels: missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "levels: FAIL (missing inputs)"; exit 1; fi; \
	echo "levels: every input is there"

$(addprefix levels-flat-,$(LEVELS_FLAT_SESSIONS)): levels-flat-%:
	$(call levels_session,flat-timing,$*,$(LEVELS_BUILD)/flat/$*,flat_timing)

$(addprefix levels-clocks-,$(LEVELS_CLOCK_SESSIONS)): levels-clocks-%:
	$(call levels_session,level-clocks,$*,$(LEVELS_BUILD)/clocks/$*,level_clocks)

# Flat setup and hold across the hierarchy in every mode and corner; any
# negative slack, or a session that did not end cleanly, fails
flat-timing: $(LEVELS_SEQ_LIBS)
	@echo "flat-timing: $(words $(LEVELS_FLAT_SESSIONS)) sessions ($(LEVELS_FLAT_SESSIONS)), $(LEVELS_JOBS) at a time"
	@$(MAKE) --no-print-directory levels-inputs || { echo "flat-timing: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory -j$(LEVELS_JOBS) $(addprefix levels-flat-,$(LEVELS_FLAT_SESSIONS))
	@failed=0; \
	for session in $(LEVELS_FLAT_SESSIONS); do \
	  summary=$(LEVELS_BUILD)/flat/$$session/summary.tsv; result=$(LEVELS_BUILD)/flat/$$session/failures.txt; \
	  if [ ! -f $$summary ] || [ ! -f $$result ]; then echo "flat-timing: $$session has no result"; failed=1; continue; fi; \
	  if [ -s $$result ]; then echo "flat-timing: $$session has $$(wc -l < $$result) failures"; failed=1; fi; \
	  awk -F'\t' 'NR > 1 { printf "flat-timing: %-5s %-2s %-5s WNS %9s ps  TNS %12s ps  %6d failing\n", $$1, $$2, $$3, $$4, $$5, $$6; \
	                       if ($$4 + 0 < 0 || $$6 + 0 > 0) bad = 1 } \
	                END { exit bad }' $$summary || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Clock insertion of each partition, the top's arrival at it, and the skew of
# the register pairs on paths across its pins, at each corner
level-clocks: $(LEVELS_SEQ_LIBS)
	@echo "level-clocks: $(words $(LEVELS_CLOCK_SESSIONS)) sessions ($(LEVELS_CLOCK_SESSIONS)), skew at most $(LEVELS_SKEW_PCT)% of the period"
	@$(MAKE) --no-print-directory levels-inputs LEVELS_MODES=func || { echo "level-clocks: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory -j$(LEVELS_JOBS) $(addprefix levels-clocks-,$(LEVELS_CLOCK_SESSIONS))
	@failed=0; \
	for session in $(LEVELS_CLOCK_SESSIONS); do \
	  result=$(LEVELS_BUILD)/clocks/$$session/failures.txt; \
	  if [ ! -f $$result ]; then echo "level-clocks: $$session has no result"; failed=1; continue; fi; \
	  if [ -s $$result ]; then echo "level-clocks: $$session has $$(wc -l < $$result) failures"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "level-clocks: FAIL"; exit 1; fi; \
	echo "level-clocks: PASS"

# Bad inputs: both targets must fail
# The first times the functional mode at SS with the clock cut to 900 ps, the
# second reads the row builder's parasitics at the first lane.
flat-timing-short-period: $(LEVELS_SEQ_LIBS)
	@mkdir -p $(LEVELS_BUILD)/bad
	sed 's/-period 1250 /-period 900 /' constraints/bvp_top.func.sdc > $(LEVELS_BUILD)/bad/bvp_top.func.sdc
	@grep -q "period 900 " $(LEVELS_BUILD)/bad/bvp_top.func.sdc || { echo "flat-timing-short-period: the period was not cut"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing LEVELS_MODES=func LEVELS_CORNERS=SS \
	  LEVELS_SDC_func=$(LEVELS_BUILD)/bad/bvp_top.func.sdc LEVELS_BUILD=$(LEVELS_BUILD)/bad

level-clocks-wrong-spef: $(LEVELS_SEQ_LIBS)
	@$(MAKE) --no-print-directory level-clocks LEVELS_CORNERS=SS LEVELS_BUILD=$(LEVELS_BUILD)/bad \
	  LEVELS_SPEF_u_lane0=$(call levels_spef,u_row_builder,SS)
