# Cutoff ECO on the pooling lane

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/cutoff.patch
ECO_FAULT_PATCH := tests/faults/eco_wrong_cutoff.patch
ECO_THREADS ?= 3
ECO_COPIED := rtl model tb doc constraints
ECO_INPUTS := $(wildcard rtl/*.sv rtl/*.f rtl/macros/*.sv model/*.py tb/*.sv doc/*.rst constraints/*.sdc) tools/synth.tcl
ECO_LANE_NETLIST := $(ECO_DIR)/bvp_lane/synth/bvp_lane.v
ECO_LANE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bvp_lane.json'))['files']))")
ECO_SIM_RTL = $(addprefix $(ECO_SOURCE)/,$(SIM_RTL))
ECO_SIM_BENCH = $(addprefix $(ECO_SOURCE)/,$(SIM_BENCH))
ECO_CASES := tests/cases/eco

.PHONY: eco-source eco-model eco-cases synth-eco-bvp_lane bench-eco bench-eco-verilator bench-eco-poppy \
        bench-eco-fault loop-equiv-eco equiv-eco equiv-eco-fault quick-eco eco-design

# Copy the base sources and apply the ECO
# The copy holds the synthesis script too, because the script reads its
# file lists and constraints from the working folder. Its build link points
# back at build/eco, so the netlist lands in build/eco/bvp_lane/synth.
eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(ECO_PATCH) $(ECO_INPUTS)
	@echo "eco-source: copying the base sources to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tools
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@cp tools/synth.tcl $(ECO_SOURCE)/tools/
	@ln -s .. $(ECO_SOURCE)/build
	@echo "eco-source: applying $(ECO_PATCH)"
	@patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	  > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "eco-source: FAIL ($(ECO_PATCH) does not apply)"; exit 1; }
	@if find $(ECO_SOURCE)/ -name '*.rej' | grep -q .; then \
	  echo "eco-source: FAIL (rejected hunks)"; exit 1; fi
	@grep "^patching file" $(ECO_DIR)/patch.log | sed 's/^/eco-source: /'
	@cd $(ECO_SOURCE) && cat $(ECO_LANE_FILES) constraints/bvp_lane.*.sdc tools/synth.tcl | sha256sum > ../synth-inputs.new
	@cmp -s $(ECO_DIR)/synth-inputs.new $(ECO_DIR)/synth-inputs.sha || mv $(ECO_DIR)/synth-inputs.new $(ECO_DIR)/synth-inputs.sha
	@touch $@

# Resynthesize only when the lane's patched RTL, its constraints or the
# script change, since the other levels, documents and cases change far more
# often
$(ECO_DIR)/synth-inputs.sha: $(ECO_SOURCE)/.applied

# Synthesize the patched lane as synth-bvp_lane does the base
synth-eco-bvp_lane: $(ECO_LANE_NETLIST)

$(ECO_LANE_NETLIST): $(ECO_DIR)/synth-inputs.sha | $(ECO_SOURCE)/.applied
	@mkdir -p $(ECO_DIR)/bvp_lane/synth
	@echo "synth-eco-bvp_lane: synthesizing the patched lane at the slow corner"
	@cd $(ECO_SOURCE) && $(GATESYN) tools/synth.tcl bvp_lane $(ECO_THREADS) > build/bvp_lane/synth/synth.log 2>&1 \
	  || { tail -20 build/bvp_lane/synth/synth.log; echo "synth-eco-bvp_lane: FAIL"; exit 1; }
	@grep -h "FLOW-04[02]\|^synthesis of" $(ECO_DIR)/bvp_lane/synth/synth.log
	@echo "synth-eco-bvp_lane: netlist in $@"

# Prove the ECO netlist equal to the patched RTL, as equiv-bvp_lane does for
# the base. ECO_EQUIV_SOURCE and ECO_EQUIV_DIR let equiv-eco-fault prove the
# same netlist against a wrong copy.
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv
ECO_EQUIV_SOURCE ?= $(ECO_SOURCE)
ECO_EQUIV_EXPECT ?= 0

equiv-eco: $(ECO_LANE_NETLIST)
	@rm -rf $(ECO_EQUIV_DIR)
	@mkdir -p $(ECO_EQUIV_DIR)/in $(ECO_EQUIV_DIR)/out
	@echo "$@: writing the reference from $(ECO_EQUIV_SOURCE)"
	@$(GATESYN) ref --top bvp_lane $(addprefix --lib ,$(call level_libs,bvp_lane)) \
	  --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/reference.v \
	  $(addprefix $(ECO_EQUIV_SOURCE)/,$(RTL_SOURCES)) > $(ECO_EQUIV_DIR)/out/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/out/reference.log; echo "$@: FAIL (no reference)"; exit 1; }
	@cp $(ECO_LANE_NETLIST) $(ECO_EQUIV_DIR)/in/netlist.v
	@cp -r $(ECO_DIR)/bvp_lane/synth/stages $(ECO_EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'bvp_lane'"; \
	   echo "verilog_design2_top: 'bvp_lane'"; \
	   echo "liberty_files: $(call yaml_list,$(call level_libs,bvp_lane))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(call equiv_golden_x,bvp_lane)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(ECO_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > $(ECO_EQUIV_DIR)/job.yaml
	@echo "$@: proving $(ECO_LANE_NETLIST) against the RTL"
	@cd $(ECO_EQUIV_DIR) && cd -P . && $(EQCHECK) --config job.yaml > out/stdout.txt 2>&1; \
	  status=$$?; grep -h "Verdict\|why" out/stdout.txt | tail -3; \
	  if [ $$status -ne $(ECO_EQUIV_EXPECT) ]; then echo "$@: FAIL (exit $$status, expected $(ECO_EQUIV_EXPECT))"; exit 1; fi
	@echo "$@: $(if $(filter 1,$(ECO_EQUIV_EXPECT)),not equivalent (exit 1, as expected),PASS)"

# Prove the ECO netlist against the patched RTL with the cutoff moved to 13.
# Only exit 1 (not equivalent) counts; no answer or a refused job fails.
equiv-eco-fault: $(ECO_LANE_NETLIST)
	@rm -rf $(ECO_DIR)/fault/source
	@mkdir -p $(ECO_DIR)/fault/source
	@cp -r $(ECO_SOURCE)/rtl $(ECO_DIR)/fault/source/
	@echo "equiv-eco-fault: applying $(ECO_FAULT_PATCH) on top of the ECO"
	@patch -s -d $(ECO_DIR)/fault/source -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_FAULT_PATCH) \
	  || { echo "equiv-eco-fault: FAIL ($(ECO_FAULT_PATCH) does not apply)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-eco ECO_EQUIV_SOURCE=$(ECO_DIR)/fault/source \
	  ECO_EQUIV_DIR=$(ECO_DIR)/fault/equiv ECO_EQUIV_EXPECT=1 \
	  || { echo "equiv-eco-fault: FAIL (the checker did not report the wrong cutoff as not equivalent)"; exit 1; }
	@echo "equiv-eco-fault: PASS (the checker reports the ECO netlist not equivalent to the wrong cutoff)"

# Prove the patched restructured loop equal to the patched plain loop, as
# loop-equiv does for the base
ECO_LOOP_DIR ?= $(ECO_DIR)/loop_equiv
ECO_LOOP_SOURCE ?= $(ECO_SOURCE)/rtl

loop-equiv-eco: $(ECO_SOURCE)/.applied
	@test -n "$(wildcard $(LOOP_EQUIV_LIBS))" || { echo "loop-equiv-eco: FAIL (no ASAP7 libraries under FLOW_HOME)"; exit 1; }
	@echo "loop-equiv-eco: writing references of the patched loops"
	@rm -rf $(ECO_LOOP_DIR)
	@mkdir -p $(ECO_LOOP_DIR)/in $(ECO_LOOP_DIR)/out
	@$(GATESYN) ref --top bvp_lane_loop_ref -o $(ECO_LOOP_DIR)/in/reference.v $(ECO_LOOP_SOURCE)/bvp_lane_loop_ref.sv \
	  > $(ECO_LOOP_DIR)/out/ref.log 2>&1 || { tail -5 $(ECO_LOOP_DIR)/out/ref.log; echo "loop-equiv-eco: FAIL"; exit 1; }
	@$(GATESYN) ref --top bvp_lane_loop -o $(ECO_LOOP_DIR)/in/design.v $(ECO_LOOP_SOURCE)/bvp_lane_loop.sv \
	  >> $(ECO_LOOP_DIR)/out/ref.log 2>&1 || { tail -5 $(ECO_LOOP_DIR)/out/ref.log; echo "loop-equiv-eco: FAIL"; exit 1; }
	@echo "loop-equiv-eco: synthesizing the patched restructured loop"
	@$(GATESYN) --top bvp_lane_loop $(addprefix --lib ,$(LOOP_EQUIV_LIBS)) --same-polarity --threads $(ECO_THREADS) \
	  --stages $(ECO_LOOP_DIR)/in/stages -o $(ECO_LOOP_DIR)/in/netlist.v $(ECO_LOOP_SOURCE)/bvp_lane_loop.sv \
	  > $(ECO_LOOP_DIR)/out/synthesis.log 2>&1 || { tail -5 $(ECO_LOOP_DIR)/out/synthesis.log; echo "loop-equiv-eco: FAIL"; exit 1; }
	@for job in reference design; do \
	  { cat tools/eqcheck/loop_$$job.yaml; echo 'liberty_files: [$(LOOP_EQUIV_LIB_LIST)]'; } > $(ECO_LOOP_DIR)/$$job.yaml; \
	done
	@echo "loop-equiv-eco: patched plain loop against the patched restructured netlist"
	@cd $(ECO_LOOP_DIR) && cd -P . && $(EQCHECK) --config reference.yaml > out/reference.stdout 2>&1; \
	  status=$$?; tail -1 out/reference.stdout; \
	  if [ $$status -ne 0 ]; then echo "loop-equiv-eco: FAIL (exit $$status)"; exit 1; fi
	@echo "loop-equiv-eco: patched restructured loop against its own netlist"
	@cd $(ECO_LOOP_DIR) && cd -P . && $(EQCHECK) --config design.yaml > out/design.stdout 2>&1; \
	  status=$$?; tail -1 out/design.stdout; \
	  if [ $$status -ne 0 ]; then echo "loop-equiv-eco: FAIL (exit $$status)"; exit 1; fi
	@echo "loop-equiv-eco: PASS"

# Run the patched model's self-test
eco-model: $(ECO_SOURCE)/.applied
	@echo "eco-model: self-test of the patched reference model"
	@cd $(ECO_SOURCE)/model && python3 test_model.py > ../../model.log 2>&1; status=$$?; \
	  grep -v "^pass " ../../model.log; \
	  if [ $$status -ne 0 ]; then echo "eco-model: FAIL"; exit 1; fi
	@echo "eco-model: PASS"

# Regenerate the ECO expectations from the patched model
eco-cases: $(ECO_SOURCE)/.applied
	@mkdir -p $(ECO_CASES)
	@cd $(ECO_SOURCE)/model && python3 make_cases.py --revision eco --out $(CURDIR)/$(ECO_CASES) \
	  || { echo "eco-cases: FAIL"; exit 1; }

# Every testbench run on the patched RTL against the ECO expectations, with
# the base bench's runs and checks. The runs start in the repository, where
# the patched testbench finds tests/cases/eco.
bench-eco: bench-eco-verilator bench-eco-poppy

bench-eco-verilator bench-eco-poppy: SIM_BUILD := $(ECO_DIR)/bench

bench-eco-verilator: $(ECO_SOURCE)/.applied
	@mkdir -p $(ECO_DIR)/bench/verilator
	@echo "bench-eco-verilator: building the testbench on the patched RTL"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(ECO_DIR)/bench/verilator/obj -o bvp_tb -j $(ECO_THREADS) $(ECO_SIM_RTL) -v $(SIM_CELLS) $(ECO_SIM_BENCH) \
	  > $(ECO_DIR)/bench/verilator/build.log 2>&1 || { tail -20 $(ECO_DIR)/bench/verilator/build.log; exit 1; }
	$(call sim_runs,verilator,$(ECO_DIR)/bench/verilator/obj/bvp_tb)

bench-eco-poppy: $(ECO_SOURCE)/.applied
	@mkdir -p $(ECO_DIR)/bench/poppy
	$(call sim_runs,poppy,poppy sim -nospecify --timescale 1ns/1ps --seed 1 --top bvp_tb $(ECO_SIM_RTL) -v $(SIM_CELLS) $(ECO_SIM_BENCH))

# Run the ECO bench on the patched RTL with the cutoff moved to 13. The
# directed cutoff pillars of long_pillars must fail on a cell value.
ECO_BENCH_FAULT_DIR := $(ECO_DIR)/bench_fault

bench-eco-fault: $(ECO_SOURCE)/.applied
	@rm -rf $(ECO_BENCH_FAULT_DIR)
	@mkdir -p $(ECO_BENCH_FAULT_DIR)/source
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_BENCH_FAULT_DIR)/source/
	@echo "bench-eco-fault: applying $(ECO_FAULT_PATCH) on top of the ECO"
	@patch -s -d $(ECO_BENCH_FAULT_DIR)/source -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_FAULT_PATCH) \
	  || { echo "bench-eco-fault: FAIL ($(ECO_FAULT_PATCH) does not apply)"; exit 1; }
	@echo "bench-eco-fault: building the testbench on the wrong cutoff"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(ECO_BENCH_FAULT_DIR)/obj -o bvp_tb -j $(ECO_THREADS) \
	  $(addprefix $(ECO_BENCH_FAULT_DIR)/source/,$(SIM_RTL)) -v $(SIM_CELLS) $(addprefix $(ECO_BENCH_FAULT_DIR)/source/,$(SIM_BENCH)) \
	  > $(ECO_BENCH_FAULT_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_FAULT_DIR)/build.log; echo "bench-eco-fault: FAIL (no build)"; exit 1; }
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(ECO_BENCH_FAULT_DIR)/$$run.log; \
	  $(ECO_BENCH_FAULT_DIR)/obj/bvp_tb +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then verdict=passed; \
	  else verdict=failed; failed="$$failed $$run"; fi; \
	  echo "bench-eco-fault: $$run $$verdict"; \
	done; \
	grep -m 3 "^ERROR" $(ECO_BENCH_FAULT_DIR)/long_pillars.log | cut -c 1-160; \
	if ! grep -q "^ERROR .*: cell [0-9]* (frame" $(ECO_BENCH_FAULT_DIR)/long_pillars.log; then \
	  echo "bench-eco-fault: FAIL (long_pillars did not fail on a cell value with the cutoff at 13)"; exit 1; fi; \
	echo "bench-eco-fault: PASS (failed with the cutoff at 13:$$failed)"

# Write the ECO lane's design description from the base one, with the RTL,
# testbench, specification and model taken from the patched copy and the
# cases from tests/cases/eco
eco-design:
	@python3 -c 'import json, sys; \
	  source = sys.argv[1]; \
	  design = json.load(open("designs/bvp_lane.json")); \
	  patched = lambda path: f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "doc", "model") and not path.startswith("rtl/macros/") else path; \
	  design["files"] = [patched(path) for path in design["files"]]; \
	  design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = ["$(ECO_CASES)"]; \
	  design["spec"] = patched(design["spec"]); \
	  design["model"] = patched(design["model"]); \
	  open("designs/bvp_lane-eco.json", "w").write(json.dumps(design, indent=2) + "\n")' $(ECO_SOURCE)
	@echo "eco-design: wrote designs/bvp_lane-eco.json"

# Sign-off checks that need the sources alone, on the patched copy
quick-eco: $(ECO_SOURCE)/.applied
	@echo "quick-eco: sign-off $(QUICK_CHECKS) checks of signoff/bvp_lane-eco.toml"
	@$(SIGNOFF) run signoff/bvp_lane-eco.toml -j $(ECO_THREADS) --only $(QUICK_CHECKS) \
	  --out $(ECO_DIR)/signoff-quick > $(ECO_DIR)/quick.log 2>&1; status=$$?; \
	  grep -v "^note:" $(ECO_DIR)/quick.log | tail -12; \
	  if [ $$status -ne 0 ]; then echo "quick-eco: FAIL"; exit 1; fi
