# Loop equivalence

LOOP_EQUIV_DIR := build/loop_equiv
LOOP_EQUIV_FAULT_DIR := build/loop_equiv_fault
LOOP_EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LOOP_EQUIV_LIBS := $(sort $(wildcard $(LOOP_EQUIV_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz)) \
                   $(LOOP_EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LOOP_EQUIV_LIB_LIST := $(subst $(eval) ,$(shell printf ', '),$(foreach lib,$(LOOP_EQUIV_LIBS),"$(lib)"))

.PHONY: loop-equiv loop-equiv-fault

# Prove the restructured loop equal to the plain loop. The checker compares a
# netlist against a reference, so the restructured loop is synthesized and
# compared with both loops; the two proofs together give the equivalence.
loop-equiv:
	@test -n "$(wildcard $(LOOP_EQUIV_LIBS))" || { echo "loop-equiv: FAIL (no ASAP7 libraries under FLOW_HOME)"; exit 1; }
	@echo "loop-equiv: writing references"
	@rm -rf $(LOOP_EQUIV_DIR)
	@mkdir -p $(LOOP_EQUIV_DIR)/in $(LOOP_EQUIV_DIR)/out
	gatesyn ref --top bvp_lane_loop_ref -o $(LOOP_EQUIV_DIR)/in/reference.v rtl/bvp_lane_loop_ref.sv > $(LOOP_EQUIV_DIR)/out/ref.log 2>&1
	gatesyn ref --top bvp_lane_loop -o $(LOOP_EQUIV_DIR)/in/design.v rtl/bvp_lane_loop.sv >> $(LOOP_EQUIV_DIR)/out/ref.log 2>&1
	@echo "loop-equiv: synthesizing the restructured loop"
	gatesyn --top bvp_lane_loop $(addprefix --lib ,$(LOOP_EQUIV_LIBS)) --same-polarity --threads 3 \
	  --stages $(LOOP_EQUIV_DIR)/in/stages -o $(LOOP_EQUIV_DIR)/in/netlist.v rtl/bvp_lane_loop.sv \
	  > $(LOOP_EQUIV_DIR)/out/synthesis.log 2>&1
	@for job in reference design; do \
	  { cat tools/eqcheck/loop_$$job.yaml; echo 'liberty_files: [$(LOOP_EQUIV_LIB_LIST)]'; } > $(LOOP_EQUIV_DIR)/$$job.yaml; \
	done
	@echo "loop-equiv: plain loop against the restructured netlist"
	cd $(LOOP_EQUIV_DIR) && cd -P . && eqcheck --config reference.yaml > out/reference.stdout 2>&1; \
	  status=$$?; tail -1 out/reference.stdout; \
	  if [ $$status -ne 0 ]; then echo "loop-equiv: FAIL (exit $$status)"; exit 1; fi
	@echo "loop-equiv: restructured loop against its own netlist"
	cd $(LOOP_EQUIV_DIR) && cd -P . && eqcheck --config design.yaml > out/design.stdout 2>&1; \
	  status=$$?; tail -1 out/design.stdout; \
	  if [ $$status -ne 0 ]; then echo "loop-equiv: FAIL (exit $$status)"; exit 1; fi
	@echo "loop-equiv: PASS"

# Apply a wrong restructuring to a copy and expect the checker to find it.
# Only exit 1 (not equivalent) counts; no answer or a refused job fails.
loop-equiv-fault:
	@test -n "$(wildcard $(LOOP_EQUIV_LIBS))" || { echo "loop-equiv-fault: FAIL (no ASAP7 libraries under FLOW_HOME)"; exit 1; }
	@echo "loop-equiv-fault: patching a copy of the loop"
	@rm -rf $(LOOP_EQUIV_FAULT_DIR)
	@mkdir -p $(LOOP_EQUIV_FAULT_DIR)/in $(LOOP_EQUIV_FAULT_DIR)/out $(LOOP_EQUIV_FAULT_DIR)/source/rtl
	cp rtl/bvp_lane_loop.sv $(LOOP_EQUIV_FAULT_DIR)/source/rtl/
	patch -d $(LOOP_EQUIV_FAULT_DIR)/source -p1 < tests/faults/loop_wrong_select.patch
	gatesyn ref --top bvp_lane_loop_ref -o $(LOOP_EQUIV_FAULT_DIR)/in/reference.v rtl/bvp_lane_loop_ref.sv \
	  > $(LOOP_EQUIV_FAULT_DIR)/out/ref.log 2>&1
	@echo "loop-equiv-fault: synthesizing the patched loop"
	gatesyn --top bvp_lane_loop $(addprefix --lib ,$(LOOP_EQUIV_LIBS)) --same-polarity --threads 3 \
	  -o $(LOOP_EQUIV_FAULT_DIR)/in/netlist.v $(LOOP_EQUIV_FAULT_DIR)/source/rtl/bvp_lane_loop.sv \
	  > $(LOOP_EQUIV_FAULT_DIR)/out/synthesis.log 2>&1
	@{ cat tools/eqcheck/loop_reference.yaml; echo 'liberty_files: [$(LOOP_EQUIV_LIB_LIST)]'; } \
	  > $(LOOP_EQUIV_FAULT_DIR)/reference.yaml
	@echo "loop-equiv-fault: plain loop against the patched netlist"
	cd $(LOOP_EQUIV_FAULT_DIR) && cd -P . && eqcheck --config reference.yaml > out/reference.stdout 2>&1; \
	  status=$$?; tail -1 out/reference.stdout; \
	  if [ $$status -ne 1 ]; then echo "loop-equiv-fault: FAIL (exit $$status, expected 1)"; exit 1; fi
	@echo "loop-equiv-fault: PASS (the checker reports the patched loop not equivalent)"
