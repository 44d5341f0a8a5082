# Bludenz-BVP

include tools/*.mk flow/xor.mk

.DEFAULT_GOAL := help
.PHONY: help ci signoff own-checks own-checks-eco level-checks level-checks-eco cases

help:
	@echo "Targets:"
	@echo "  synth                 synthesize every level at the slow corner"
	@echo "  synth-LEVEL           one level: bvp_lane, bvp_row_builder or bvp_top"
	@echo "  synth-check           SLVT share, barred flop and clock in reach of every netlist"
	@echo "  synth-record          synthesis figures into runs/synth.csv"
	@echo "  equiv-LEVEL           prove a level's synthesized netlist equal to its RTL"
	@echo "  equiv-placed-LEVEL    prove a level's placed netlist equal to its RTL"
	@echo "  layout-LEVEL          sign-off placement, grid and macro checks of the placed level"
	@echo "  early-LEVEL           sign-off constraint checks before routing"
	@echo "  quick-LEVEL           sign-off lock, design, bench and mutant checks"
	@echo "  place-LEVEL           layout flow up to global placement"
	@echo "  check-floorplan       floorplan and scan check of the placed levels"
	@echo "  signoff               rebuild both revisions, run every whole sign-off and the own checks"
	@echo "  own-checks            reset, scan shift, floorplan, spare, ID and mask checks of the base revision"
	@echo "  own-checks-eco        the same on the ECO revision, with the ECO's size and chain check"
	@echo "  level-checks          flat timing, cross-level clocks and partition input budgets (level-checks-eco)"
	@echo "  port-context          partition input arrivals in the top's context, from the sign-off folders"
	@echo "  port-budgets          port hold budgets, constraints and sign-off entries from the context of release 1.2"
	@echo "  eco-layout-all        the cutoff ECO on the routed base lane, its views and the ECO top's GDS"
	@echo "  id-source, synth-id   release 1.2's patched sources and synthesized tops of both revisions"
	@echo "  id-checks             the ID field's source, case, bench, fault and reset checks"
	@echo "  metal-all             the metal-only change of both routed tops (release 1.2)"
	@echo "  gds-xor               per-layer XOR of the tops' own cells, release 1.1 against 1.2"
	@echo "  clock-measure-LEVEL   hold buffers, clock sharing, skew and hold margins of a routed level"
	@echo "  clock-measure-negative  the clock measurement must fail on bad inputs"
	@echo "  handoff               hand-off views of both revisions into build/handoff"
	@echo "  handoff-negative      the hand-off must fail on missing and stale inputs"
	@echo "  cases                 regenerate tests/cases from the reference model"
	@echo "  ci                    what continuous integration runs"

# Continuous integration
# Every step runs, even after a failure, and the count closes the log. The
# lane goes through global placement with its proofs and its constraint,
# placement, grid and macro checks; the other levels are checked on their
# synthesized netlists, the registers run must fail on a register bank with a
# deliberate fault, and pillar4 must fall below the rate bound with six result
# slots a lane. The first steps build what the rest read; then three
# streams of steps that share no build folder run side by side, each on
# SIGNOFF_CORES; the first prints as it runs, the others' logs follow. The
# top's source checks follow the ID checks, since both read release 1.2's
# patched top.
CI_FIRST := tools-check synth synth-check id-source synth-id
CI_STREAMS := "id-checks quick-bvp_top" \
              "quick-bvp_lane quick-bvp_row_builder early-bvp_row_builder early-bvp_top bench-fault-register-write" \
              "place-bvp_lane equiv-bvp_lane equiv-placed-bvp_lane early-placed-bvp_lane layout-bvp_lane check-floorplan \
               bench-fault-result-slots"
CI_DIR := build/ci

# Run steps $(1) one after the other, and write a line a step to $(2)
define ci_steps
for step in $(1); do \
  echo "ci: $$step"; step_start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; fi; \
  echo "ci: $$step took $$(( $$(date +%s) - step_start )) s"; \
  echo "$$result $$step" >> $(2); \
done
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$(date +%s); \
	$(call ci_steps,$(CI_FIRST),$(CI_DIR)/first.result); \
	n=0; for stream in $(CI_STREAMS); do \
	  n=$$((n + 1)); echo "ci: stream $$n: $$stream"; \
	  if [ $$n -eq 1 ]; then ( $(call ci_steps,$$stream,$(CI_DIR)/stream$$n.result) ) & \
	  else ( $(call ci_steps,$$stream,$(CI_DIR)/stream$$n.result) ) > $(CI_DIR)/stream$$n.log 2>&1 & fi; \
	done; \
	wait; \
	n=0; for stream in $(CI_STREAMS); do \
	  n=$$((n + 1)); [ $$n -eq 1 ] && continue; echo "ci: log of stream $$n"; cat $(CI_DIR)/stream$$n.log; \
	done; \
	steps=$$(echo $(CI_FIRST) $(CI_STREAMS) | wc -w); \
	results=$$(cat $(CI_DIR)/*.result | wc -l); \
	passed=$$(cat $(CI_DIR)/*.result | grep -c "^pass "); \
	failures=$$(cat $(CI_DIR)/*.result | awk '$$1 == "fail" { printf " %s", $$2 }'); \
	failed=$$((steps - passed)); \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	if [ $$results -ne $$steps ]; then echo "ci: $$((steps - results)) steps left no result"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole rebuild and sign-off of both revisions
# Steps run side by side where make's dependencies allow: partitions first,
# since the top is laid out against their views and the ECO starts from the
# routed base lane, then release 1.2's ID field in metal on both tops. The
# three partition sign-offs run together on SIGNOFF_PARTITION_CORES each,
# and each top's sign-off starts once every partition sign-off that its
# power and levels checks read has ended. The checks across the levels read
# the sign-off folders, so they wait for every sign-off of their revision.
# Every step runs, even after a failure, and writes its result and log to
# build/steps; the count closes the log.
#
# Each configuration's sign-off is its release run, into the folder that the
# other steps read. Its record check compares the figures with
# runs/signoff.csv, so after a change that moves them the first run is
# `make signoff SIGNOFF_RECORD=1`, which makes whole runs that record the
# figures in place of the release runs.
STEP_DIR := build/steps
SIGNOFF_JOBS ?= 6
SIGNOFF_PARTITION_CORES ?= 4
SIGNOFF_TOP_CORES ?= 6
SIGNOFF_RECORD ?= 0
SIGNOFF_STEP_FLAGS = $(if $(filter 1,$(SIGNOFF_RECORD)),--record,--release)

# step: steps it waits for
SIGNOFF_GRAPH := synth: \
  pnr-floorplan:synth \
  final-bvp_lane:pnr-floorplan final-bvp_row_builder:pnr-floorplan \
  final-bvp_top:final-bvp_lane,final-bvp_row_builder \
  place-bvp_lane:final-bvp_lane place-bvp_row_builder:final-bvp_row_builder place-bvp_top:final-bvp_top \
  eco-source: synth-eco-bvp_lane:eco-source eco-design:synth-eco-bvp_lane \
  eco-layout-all:final-bvp_top,eco-design \
  id-source:eco-source synth-id:id-source,synth id-design:synth-id \
  metal-all:final-bvp_top,eco-layout-all,id-design \
  signoff-bvp_lane:final-bvp_lane signoff-bvp_row_builder:final-bvp_row_builder \
  signoff-bvp_lane-eco:eco-layout-all \
  signoff-bvp_top:metal-all,signoff-bvp_lane,signoff-bvp_row_builder \
  signoff-bvp_top-eco:metal-all,signoff-bvp_lane-eco,signoff-bvp_row_builder \
  own-checks:metal-all,place-bvp_lane,place-bvp_row_builder,place-bvp_top \
  own-checks-eco:metal-all,place-bvp_top \
  levels-liberty:synth \
  level-checks:signoff-bvp_top,levels-liberty \
  level-checks-eco:signoff-bvp_top-eco,levels-liberty
SIGNOFF_STEPS := $(foreach entry,$(SIGNOFF_GRAPH),$(firstword $(subst :, ,$(entry))))
step_after = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_GRAPH)))))

# Settings of a step's make call
step_vars_signoff-bvp_lane = SIGNOFF_CORES=$(SIGNOFF_PARTITION_CORES) SIGNOFF_RUN_FLAGS=$(SIGNOFF_STEP_FLAGS)
step_vars_signoff-bvp_row_builder = $(step_vars_signoff-bvp_lane)
step_vars_signoff-bvp_lane-eco = $(step_vars_signoff-bvp_lane)
step_vars_signoff-bvp_top = SIGNOFF_CORES=$(SIGNOFF_TOP_CORES) SIGNOFF_RUN_FLAGS=$(SIGNOFF_STEP_FLAGS)
step_vars_signoff-bvp_top-eco = $(step_vars_signoff-bvp_top)
step_vars_own-checks-eco = CHECKS_BUILD=build/checks-eco

# One step: its make call alone, with its log, and a result line that the
# count reads whatever the step's exit status
define signoff_step_rule
$(STEP_DIR)/$(1).result: $(foreach step,$(call step_after,$(1)),$(STEP_DIR)/$(step).result)
	@mkdir -p $(STEP_DIR)
	@echo "signoff: $(1) started at $$$$(date +%T)"
	@start=$$$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory $(1) $(step_vars_$(1)) > $(STEP_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	echo "$$$$result $(1) $$$$seconds" > $$@; \
	grep -hE "^SIGNOFF |^[[:alnum:]_.-]+: (PASS|FAIL)" $(STEP_DIR)/$(1).log | tail -n 4 | sed "s/^/signoff: $(1): /"; \
	echo "signoff: $(1) took $$$$seconds s: $$$$result"
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step_rule,$(step))))

signoff:
	@rm -rf $(STEP_DIR); mkdir -p $(STEP_DIR); start=$$(date +%s); \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps, up to $(SIGNOFF_JOBS) at a time, sign-offs with $(SIGNOFF_STEP_FLAGS)"; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).result); \
	echo "signoff: $$(( $$(date +%s) - start )) s in all"; \
	results=$$(cat $(STEP_DIR)/*.result 2>/dev/null | wc -l); \
	passed=$$(cat $(STEP_DIR)/*.result 2>/dev/null | grep -c "^pass "); \
	failures=$$(cat $(STEP_DIR)/*.result 2>/dev/null | awk '$$1 == "fail" { printf " %s", $$2 }'); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed )); \
	if [ -n "$$failures" ]; then echo "signoff: failed:$$failures"; fi; \
	if [ $$results -ne $(words $(SIGNOFF_STEPS)) ]; then echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - results )) steps left no result"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The project's own checks of the built levels, which the sign-off does not
# make: reset from unknown, scan shift of every chain, floorplan and scan
# targets, the spares of the final layouts, the ID field's checks and the
# top cell's masks. The top is the metal-only layout of release 1.2, whose
# RTL is the patched copy.
ID_BASE := XRESET_SOURCE_TREE=build/id/base/source
OWN_CHECKS := xreset "xreset $(ID_BASE)" "scan-shift LEVEL=bvp_lane" "scan-shift LEVEL=bvp_row_builder" \
              "scan-shift LEVEL=bvp_top" "xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout $(ID_BASE)" \
              check-floorplan-all spare-check-final scan-shift-used-negative \
              scan-restitch-spares id-checks gds-xor gds-xor-negative

# Flat timing, clocks across the levels, the partition inputs' arrivals
# against their budgets and the views' parasitics against sign-off's, which
# read the whole sign-off folders
LEVEL_CHECKS := flat-timing level-clocks port-budgets-check views-spef-check views-spef-check-negative

# The same checks on the ECO revision: the ECO's size and chain check, the
# ECO lane alone, and the cutoff top of release 1.2 with the ECO lane, its
# own patched RTL and its own list of used spares
ECO_CHECKS := CHECKS_DIR_bvp_lane=bvp_lane-eco CHECKS_DIR_bvp_top=bvp_top-eco CHECKS_BUILD=build/checks-eco
ECO_LEVELS := LEVELS_SIGNOFF_DIR_bvp_lane=build/signoff/bvp_lane-eco.full \
              LEVELS_SIGNOFF_DIR_bvp_top=build/signoff/bvp_top-eco.full LEVELS_BUILD=build/levels-eco
OWN_CHECKS_ECO := eco-check eco-scan-shift "xreset XRESET_SOURCE_TREE=build/id/cutoff/source" \
                  "scan-shift LEVEL=bvp_top $(ECO_CHECKS)" \
                  "xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout $(ECO_CHECKS) XRESET_SOURCE_TREE=build/id/cutoff/source" \
                  "spare-check-final-bvp_top CHECKS_DIR_bvp_top=bvp_top-eco" \
                  "spare-check-used-negative CHECKS_DIR_bvp_top=bvp_top-eco" "scan-shift-used-negative $(ECO_CHECKS)"
LEVEL_CHECKS_ECO := "flat-timing $(ECO_LEVELS)" "level-clocks $(ECO_LEVELS)" \
                    "port-budgets-check $(ECO_LEVELS) CONTEXT_REVISION=cutoff" \
                    "views-spef-check VIEWS_SPEF_PAIRS=build/bvp_lane-eco/views/bvp_lane.spef=build/signoff/bvp_lane-eco.full/parasitics/SS.spef"

# Run each check, even after a failure, and fail at the end if one failed
define run_checks
	@failed=""; \
	for check in $(1); do \
	  echo "$@: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed, $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL ($${failed#, })"; exit 1; fi; \
	echo "$@: PASS"
endef

own-checks:
	$(call run_checks,$(OWN_CHECKS))

own-checks-eco:
	$(call run_checks,$(OWN_CHECKS_ECO))

level-checks:
	$(call run_checks,$(LEVEL_CHECKS))

level-checks-eco:
	$(call run_checks,$(LEVEL_CHECKS_ECO))

# Testbench cases from the reference model
cases:
	@test -f model/make_cases.py || { echo "cases: FAIL (model/make_cases.py is missing)"; exit 1; }
	python3 model/make_cases.py
	@git status --short tests/cases
