# Top-level testbench in Verilator and Poppy

SIM_BUILD := build/bench
SIM_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
SIM_CELLS := $(SIM_FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_PERIOD ?= 1.25
SIM_JOBS ?= 3
SIM_POPPY_OPTIONS ?=

# The sign-off bench takes twelve runs at most, so score_word_wrap, average4, paired4 and uniform31 run only here
SIM_EXTRA_RUNS := score_word_wrap average4 paired4 uniform31
SIM_RUNS ?= $(shell python3 -c "import json; print(' '.join(p.split('=', 1)[1] for p in json.load(open('designs/bvp_top.json'))['bench']['plusargs']))") $(SIM_EXTRA_RUNS)
SIM_RTL = $(shell cat rtl/lane.f rtl/row_builder.f rtl/top.f rtl/macros.f | awk '!seen[$$0]++')

# The score-word probe is bound inside the lanes, which the sign-off bench may not reach
SIM_BENCH := tb/bvp_tb_port_monitor.sv tb/bvp_tb.sv tb/bvp_tb_score_probe.sv

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

# Each run passes when its last line is BENCH PASS
define sim_runs
	@mkdir -p $(SIM_BUILD)/$(1); failed=""; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(2) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$(1)/$$run.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
	  [ "$$(grep -vE '^- |^poppy: warning|^$$' $(SIM_BUILD)/$(1)/$$run.log | tail -1)" = "BENCH PASS" ] || failed="$$failed $$run"; \
	  printf "%s %-18s %5.1f s  %s  %s\n" "$(1)" $$run $$seconds "$$verdict" "$$(grep FIGURE $(SIM_BUILD)/$(1)/$$run.log | tr "\n" " ")"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL ($$failed; logs in $(SIM_BUILD)/$(1))"; exit 1; fi; \
	echo "$(1): PASS (every run)"
endef

bench-verilator:
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(SIM_BUILD)/verilator/obj -o bvp_tb -j $(SIM_JOBS) $(SIM_RTL) -v $(SIM_CELLS) $(SIM_BENCH) \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator/build.log; exit 1; }
	$(call sim_runs,verilator,$(SIM_BUILD)/verilator/obj/bvp_tb)

bench-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	$(call sim_runs,poppy,poppy sim -nospecify --timescale 1ns/1ps --seed 1 $(SIM_POPPY_OPTIONS) --top bvp_tb $(SIM_RTL) -v $(SIM_CELLS) $(SIM_BENCH))
