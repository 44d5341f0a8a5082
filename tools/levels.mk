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

# Partition input arrivals in the top's context
# Every mode and every corner that sign-off times hold at, one laypnr
# session each, on the same netlists, parasitics and derates as flat timing
CONTEXT_STA ?= laypnr -threads 2
CONTEXT_JOBS ?= 3
CONTEXT_CORNERS := SS TT FF
CONTEXT_REVISION ?= base
CONTEXT_BUILD = $(LEVELS_BUILD)/context
CONTEXT_SESSIONS := $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(CONTEXT_CORNERS),$(mode)_$(corner)))
CONTEXT_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(CONTEXT_CORNERS),\
  $(LEVELS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
CONTEXT_TABLE := runs/port-budgets/budgets.tsv
CONTEXT_PYTHON ?= python3

.PHONY: port-context port-budgets port-budgets-check port-budgets-check-negative $(addprefix levels-context-,$(CONTEXT_SESSIONS))

$(addprefix levels-context-,$(CONTEXT_SESSIONS)): levels-context-%:
	$(call levels_session,port-context,$*,$(CONTEXT_BUILD)/$*,port_context)

port-context: $(CONTEXT_SEQ_LIBS)
	@echo "port-context: $(words $(CONTEXT_SESSIONS)) sessions ($(CONTEXT_SESSIONS)) of the $(CONTEXT_REVISION) revision"
	@$(MAKE) --no-print-directory levels-inputs LEVELS_CORNERS="$(CONTEXT_CORNERS)" || { echo "port-context: FAIL"; exit 1; }
	@$(MAKE) --no-print-directory -j$(CONTEXT_JOBS) $(addprefix levels-context-,$(CONTEXT_SESSIONS)) LEVELS_STA="$(CONTEXT_STA)"
	@failed=0; for session in $(CONTEXT_SESSIONS); do \
	  test "$$(cat $(CONTEXT_BUILD)/$$session/status 2>/dev/null)" = 0 || { echo "port-context: $$session did not end cleanly"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "port-context: FAIL"; exit 1; fi; echo "port-context: PASS"

# Budgets, constraints and sign-off entries from the context of release 1.2
# The context was measured on the routed layouts of run clean-6. The gap is
# the views' loss against sign-off at the partition pins: the views are
# timed on an extraction equal to sign-off's, and the two timers differ by
# up to 0.2 ps there (run record "Partition port hold budgets", section Gap).
CONTEXT_GAP_PS ?= 0.2
port-budgets:
	$(CONTEXT_PYTHON) flow/port_budgets.py generate --context runs/port-budgets/context-1.2.tsv \
	  --offsets runs/port-budgets/offsets-1.2.tsv --gap-ps $(CONTEXT_GAP_PS) --table $(CONTEXT_TABLE) \
	  --sdc-dir constraints --toml-dir signoff
	@git diff --stat -- $(CONTEXT_TABLE) constraints/*.budgets.sdc signoff/*.budgets.toml

# Every partition input's arrival on the final layouts against its budget
port-budgets-check: port-context
	@$(CONTEXT_PYTHON) flow/port_budgets.py check $(foreach session,$(CONTEXT_SESSIONS),$(CONTEXT_REVISION)=$(CONTEXT_BUILD)/$(session)) \
	  --table $(CONTEXT_TABLE) --out $(CONTEXT_BUILD)/margins.tsv
	@$(MAKE) --no-print-directory port-budgets-check-negative

# The check must fail once a budget is raised 1 ps past the least arrival of
# its group, and name a pin of that group, and once the lanes' margin is cut
# to 5 ps, below the spread of their clock offsets
port-budgets-check-negative:
	@mkdir -p $(CONTEXT_BUILD)/negative
	@awk -F'\t' -v OFS='\t' 'FNR == NR { if ($$1 == "bvp_lane" && $$2 == "beat_in" && $$3 == "func") least = $$4 + $$5; next } \
	  $$1 == "bvp_lane" && $$2 == "beat_in" && $$4 == "func" { $$7 = sprintf("%.1f", least + 1) } { print }' \
	  $(CONTEXT_BUILD)/margins.tsv $(CONTEXT_TABLE) > $(CONTEXT_BUILD)/negative/budgets.tsv
	@if $(CONTEXT_PYTHON) flow/port_budgets.py check $(foreach session,$(CONTEXT_SESSIONS),$(CONTEXT_REVISION)=$(CONTEXT_BUILD)/$(session)) \
	    --table $(CONTEXT_BUILD)/negative/budgets.tsv --out $(CONTEXT_BUILD)/negative/margins.tsv > $(CONTEXT_BUILD)/negative/check.log; then \
	  echo "port-budgets-check-negative: FAIL (the check passed a raised beat_in budget)"; exit 1; fi
	@grep -q "^port budgets: FAIL .* u_lane[0-3]/beat_in_" $(CONTEXT_BUILD)/negative/check.log || \
	  { echo "port-budgets-check-negative: FAIL (the check failed but named no beat_in pin)"; tail -3 $(CONTEXT_BUILD)/negative/check.log; exit 1; }
	@awk -F'\t' -v OFS='\t' '$$1 == "bvp_lane" && $$3 == "input" { $$6 = 5 } { print }' $(CONTEXT_TABLE) \
	  > $(CONTEXT_BUILD)/negative/narrow.tsv
	@if $(CONTEXT_PYTHON) flow/port_budgets.py check $(foreach session,$(CONTEXT_SESSIONS),$(CONTEXT_REVISION)=$(CONTEXT_BUILD)/$(session)) \
	    --table $(CONTEXT_BUILD)/negative/narrow.tsv --out $(CONTEXT_BUILD)/negative/narrow_margins.tsv > $(CONTEXT_BUILD)/negative/narrow.log; then \
	  echo "port-budgets-check-negative: FAIL (the check passed lane clock offsets wider than a 5 ps margin)"; exit 1; fi
	@grep -q "^port budgets: FAIL .* bvp_lane clock offsets spread" $(CONTEXT_BUILD)/negative/narrow.log || \
	  { echo "port-budgets-check-negative: FAIL (the check failed but named no lane offset spread)"; tail -3 $(CONTEXT_BUILD)/negative/narrow.log; exit 1; }
	@echo "port-budgets-check-negative: PASS ($$(grep -c '^port budgets: FAIL .*beat_in_' $(CONTEXT_BUILD)/negative/check.log) beat_in pins named; the lanes' offset spread fails a 5 ps margin)"

# Cell views of every corner that the sessions read, written once before
# the sessions of both revisions start side by side
.PHONY: levels-liberty
levels-liberty: $(LEVELS_SEQ_LIBS) $(CONTEXT_SEQ_LIBS)

# The partitions' views are timed on an extraction of their own; it must
# equal sign-off's, record for record, for the views' arcs to agree with
# sign-off at the pins. VIEWS_SPEF_PAIRS names SPEF=SIGNOFF_SPEF pairs.
VIEWS_SPEF_HEADER := ^\*(DATE|VENDOR|PROGRAM|VERSION|DESIGN) 
VIEWS_SPEF_PAIRS ?= build/bvp_lane/views/bvp_lane.spef=$(call levels_signoff_dir,bvp_lane)/parasitics/SS.spef \
                    build/bvp_row_builder/views/bvp_row_builder.spef=$(call levels_signoff_dir,bvp_row_builder)/parasitics/SS.spef

.PHONY: views-spef-check views-spef-check-negative
views-spef-check:
	@failed=0; for pair in $(VIEWS_SPEF_PAIRS); do \
	  views=$${pair%%=*}; signoff=$${pair#*=}; \
	  for file in $$views $$signoff; do test -s $$file || { echo "views-spef-check: FAIL (no $$file)"; exit 1; }; done; \
	  mkdir -p $(LEVELS_BUILD)/views-spef; \
	  grep -Ev '$(VIEWS_SPEF_HEADER)' $$views > $(LEVELS_BUILD)/views-spef/views.spef; \
	  grep -Ev '$(VIEWS_SPEF_HEADER)' $$signoff > $(LEVELS_BUILD)/views-spef/signoff.spef; \
	  differ=$$(diff $(LEVELS_BUILD)/views-spef/views.spef $(LEVELS_BUILD)/views-spef/signoff.spef | grep -c '^[<>]'); \
	  records=$$(grep -c '' $$views); \
	  if [ $$differ -ne 0 ]; then echo "views-spef-check: $$views differs from $$signoff in $$differ lines"; failed=1; \
	  else echo "views-spef-check: $$views equals $$signoff, $$records lines but the header"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-spef-check: FAIL"; exit 1; fi; echo "views-spef-check: PASS"

# The check must fail on the lane's views against the row builder's sign-off
views-spef-check-negative:
	@mkdir -p $(LEVELS_BUILD)
	@if $(MAKE) --no-print-directory views-spef-check \
	    VIEWS_SPEF_PAIRS=build/bvp_lane/views/bvp_lane.spef=$(call levels_signoff_dir,bvp_row_builder)/parasitics/SS.spef \
	    > $(LEVELS_BUILD)/views-spef-negative.log 2>&1; then \
	  echo "views-spef-check-negative: FAIL (the check passed another level's parasitics)"; exit 1; fi
	@grep "differs from" $(LEVELS_BUILD)/views-spef-negative.log
	@echo "views-spef-check-negative: PASS"
