# Bludenz-BVP

include tools/*.mk

.DEFAULT_GOAL := help
.PHONY: help ci signoff cases ci-sources ci-lane ci-early

help:
	@echo "Targets:"
	@echo "  synth                 synthesize every level at the slow corner"
	@echo "  synth-LEVEL           one level: bvp_lane, bvp_row_builder or bvp_top"
	@echo "  synth-record          synthesis figures into runs/synth.csv"
	@echo "  equiv-LEVEL           prove a level's synthesized netlist equal to its RTL"
	@echo "  early-LEVEL           sign-off constraint checks before routing"
	@echo "  quick-LEVEL           sign-off lock, design and bench checks"
	@echo "  place-LEVEL           layout flow up to global placement"
	@echo "  check-floorplan       floorplan and scan check of the placed levels"
	@echo "  signoff               rebuild every level and run its whole sign-off"
	@echo "  cases                 regenerate tests/cases from the reference model"
	@echo "  ci                    what continuous integration runs"

# Continuous integration
# Sources first, then the lane through global placement with its proof and
# constraint checks, then the constraints of the other levels.
ci: ci-sources ci-lane ci-early check-floorplan
	@echo "ci: PASS"

ci-sources: quick

ci-lane: synth
	$(MAKE) --no-print-directory place-bvp_lane
	$(MAKE) --no-print-directory equiv-bvp_lane
	$(MAKE) --no-print-directory early-bvp_lane EARLY_DB_bvp_lane=build/bvp_lane/place/bvp_lane.def

ci-early: synth
	$(MAKE) --no-print-directory early-bvp_row_builder
	$(MAKE) --no-print-directory early-bvp_top

# Whole rebuild and sign-off, partitions before the top
signoff: synth
	$(MAKE) --no-print-directory final-bvp_lane views-bvp_lane signoff-bvp_lane
	$(MAKE) --no-print-directory final-bvp_row_builder views-bvp_row_builder signoff-bvp_row_builder
	$(MAKE) --no-print-directory final-bvp_top signoff-bvp_top

cases:
	@test -f model/generate_cases.py || { echo "cases: FAIL (model/generate_cases.py is missing)"; exit 1; }
	python3 model/generate_cases.py --out tests/cases
