# Cutoff ECO on the pooling lane

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/cutoff.patch
ECO_FAULT_PATCH := tests/faults/eco_wrong_cutoff.patch
ECO_THREADS ?= 3
ECO_COPIED := rtl model tb doc constraints
ECO_INPUTS := $(wildcard rtl/*.sv rtl/*.f rtl/macros/*.sv model/*.py tb/*.sv doc/*.rst constraints/*.sdc) tools/synth.tcl
ECO_LANE_NETLIST := $(ECO_DIR)/bvp_lane/synth/bvp_lane.v
ECO_RTL_SOURCES = $(addprefix $(ECO_SOURCE)/,$(RTL_SOURCES))
ECO_SIM_RTL = $(addprefix $(ECO_SOURCE)/,$(SIM_RTL))
ECO_SIM_BENCH = $(addprefix $(ECO_SOURCE)/,$(SIM_BENCH))
ECO_CASES := tests/cases/eco

.PHONY: eco-source eco-model eco-cases synth-eco-bvp_lane bench-eco bench-eco-verilator bench-eco-poppy \
        bench-eco-fault loop-equiv-eco equiv-eco equiv-eco-fault quick-eco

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
	@touch $@

# Synthesize the patched lane as synth-bvp_lane does the base
synth-eco-bvp_lane: $(ECO_LANE_NETLIST)

$(ECO_LANE_NETLIST): $(ECO_SOURCE)/.applied
	@mkdir -p $(ECO_DIR)/bvp_lane/synth
	@echo "synth-eco-bvp_lane: synthesizing the patched lane at the slow corner"
	@cd $(ECO_SOURCE) && $(GATESYN) tools/synth.tcl bvp_lane $(ECO_THREADS) > build/bvp_lane/synth/synth.log 2>&1 \
	  || { tail -20 build/bvp_lane/synth/synth.log; echo "synth-eco-bvp_lane: FAIL"; exit 1; }
	@grep -h "FLOW-04[02]\|^synthesis of" $(ECO_DIR)/bvp_lane/synth/synth.log
	@echo "synth-eco-bvp_lane: netlist in $@"
