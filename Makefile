# Bludenz-BVP

include tools/*.mk

.DEFAULT_GOAL := help
.PHONY: help ci signoff own-checks cases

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
	@echo "  signoff               rebuild every level and run its whole sign-off and the own checks"
	@echo "  own-checks            reset, scan shift, flat timing, cross-level clocks and floorplan checks"
	@echo "  cases                 regenerate tests/cases from the reference model"
	@echo "  ci                    what continuous integration runs"

# Continuous integration
# Every step runs, even after a failure, and the count closes the log. The
# lane goes through global placement with its proofs and its constraint,
# placement, grid and macro checks; the other levels are checked on their
# synthesized netlists.
CI_STEPS := tools-check synth synth-check quick-bvp_lane quick-bvp_row_builder quick-bvp_top \
            place-bvp_lane equiv-bvp_lane equiv-placed-bvp_lane early-placed-bvp_lane layout-bvp_lane \
            early-bvp_row_builder early-bvp_top check-floorplan

ci:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "ci: $$step took $$(( $$(date +%s) - step_start )) s"; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$failed -ne 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole rebuild and sign-off, partitions first, since the top is laid out
# and timed against their final views
signoff: synth
	$(MAKE) --no-print-directory final-bvp_lane final-bvp_row_builder
	$(MAKE) --no-print-directory views-bvp_lane views-bvp_row_builder
	$(MAKE) --no-print-directory final-bvp_top
	$(MAKE) --no-print-directory signoff-bvp_lane
	$(MAKE) --no-print-directory signoff-bvp_row_builder
	$(MAKE) --no-print-directory signoff-bvp_top
	$(MAKE) --no-print-directory own-checks

# The project's own checks of the built levels, which the sign-off does not
# make: reset from unknown, scan shift of every chain, flat timing and clocks
# across the levels, floorplan and scan targets
own-checks:
	$(MAKE) --no-print-directory xreset
	$(MAKE) --no-print-directory xreset-netlist LEVEL=bvp_top XRESET_SOURCE=layout
	$(MAKE) --no-print-directory scan-shift LEVEL=bvp_lane
	$(MAKE) --no-print-directory scan-shift LEVEL=bvp_row_builder
	$(MAKE) --no-print-directory scan-shift LEVEL=bvp_top
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory level-clocks
	$(MAKE) --no-print-directory check-floorplan-all

# Testbench cases from the reference model
cases:
	@test -f model/make_cases.py || { echo "cases: FAIL (model/make_cases.py is missing)"; exit 1; }
	python3 model/make_cases.py
	@git status --short tests/cases
