# Testbench runs on RTL with a deliberate fault

BENCH_FAULT_BUILD ?= build/bench_faults
BENCH_FAULT_SCORE_RUNS := score_word score_word_wrap
BENCH_FAULT_MARKER_PATCH ?= tests/faults/close_marker_leak.patch
BENCH_FAULT_REGISTER_PATCH ?= tests/faults/weight1_write_wide.patch

# Copy the RTL into folder $(2) under BENCH_FAULT_BUILD, apply patch $(3) and
# build the testbench from bench files $(4) on it into $(2)/obj; $(1) names
# the target in the messages
define bench_fault_build
	@rm -rf $(BENCH_FAULT_BUILD)/$(2)
	@mkdir -p $(BENCH_FAULT_BUILD)/$(2)
	@echo "$(1): patching a copy of the RTL with $(3)"
	@cp -r rtl $(BENCH_FAULT_BUILD)/$(2)/rtl
	@patch -s -d $(BENCH_FAULT_BUILD)/$(2) -p1 < $(3) \
	  || { echo "$(1): FAIL (the patch does not apply)"; exit 1; }
	@echo "$(1): building the testbench on the patched RTL"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(BENCH_FAULT_BUILD)/$(2)/obj -o bvp_tb -j $(SIM_JOBS) \
	  $(addprefix $(BENCH_FAULT_BUILD)/$(2)/,$(SIM_RTL)) -v $(SIM_CELLS) $(4) \
	  > $(BENCH_FAULT_BUILD)/$(2)/build.log 2>&1 \
	  || { tail -20 $(BENCH_FAULT_BUILD)/$(2)/build.log; echo "$(1): FAIL (no build)"; exit 1; }
endef

# Shell text that runs $(3) on the testbench of folder $(2) into $(3).log,
# names the log $$log and prints its first errors; $(1) names the target
bench_fault_run = log=$(BENCH_FAULT_BUILD)/$(2)/$(3).log; echo "$(1): running $(3)"; \
  $(BENCH_FAULT_BUILD)/$(2)/obj/bvp_tb +test=$(3) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
  grep -m 3 "^ERROR" $$log | cut -c 1-160

.PHONY: bench-fault-score-word bench-fault-close-marker bench-fault-register-write

# Take the same-word hold out of the lane ring and run each score-word case, which must fail on a cell
bench-fault-score-word:
	$(call bench_fault_build,bench-fault-score-word,score_word,tests/faults/score_word_no_hold.patch,$(SIM_BENCH))
	@missed=""; \
	for run in $(BENCH_FAULT_SCORE_RUNS); do \
	  log=$(BENCH_FAULT_BUILD)/score_word/$$run.log; \
	  echo "bench-fault-score-word: running $$run"; \
	  $(BENCH_FAULT_BUILD)/score_word/obj/bvp_tb +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  grep -m 3 "^ERROR" $$log | cut -c 1-160; \
	  grep "^FIGURE score_word" $$log; \
	  if ! grep -q "^BENCH FAIL" $$log; then \
	    echo "bench-fault-score-word: $$run did not fail without the hold"; missed="$$missed $$run"; \
	  elif ! grep -q "^ERROR .*: cell [0-9]* (frame" $$log; then \
	    echo "bench-fault-score-word: $$run failed, but on no cell value"; missed="$$missed $$run"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-fault-score-word: FAIL ($${missed# }; logs in $(BENCH_FAULT_BUILD)/score_word)"; exit 1; fi; \
	echo "bench-fault-score-word: PASS ($(BENCH_FAULT_SCORE_RUNS) fail on cell values without the hold)"

# Let close markers keep their ring entries and run empty_and_dropped, which must hang or fail on a cell
bench-fault-close-marker:
	$(call bench_fault_build,bench-fault-close-marker,close_marker,$(BENCH_FAULT_MARKER_PATCH),$(SIM_BENCH))
	@$(call bench_fault_run,bench-fault-close-marker,close_marker,empty_and_dropped); \
	grep "^empty_and_dropped: " $$log; \
	if ! grep -q "^BENCH FAIL" $$log; then \
	  echo "bench-fault-close-marker: FAIL (empty_and_dropped did not fail with the leak; log in $$log)"; exit 1; \
	elif ! grep -q "^ERROR .*\(no progress\|: cell [0-9]* (frame\)" $$log; then \
	  echo "bench-fault-close-marker: FAIL (empty_and_dropped failed, but neither hung nor missed a cell; log in $$log)"; exit 1; \
	fi; \
	echo "bench-fault-close-marker: PASS (empty_and_dropped fails with the leak)"

# Widen the WEIGHT1 write by one bit, so that it clears bit 0 of WEIGHT2, and
# run registers, which must fail on the read of WEIGHT2 at 0018
bench-fault-register-write:
	$(call bench_fault_build,bench-fault-register-write,register_write,$(BENCH_FAULT_REGISTER_PATCH),tb/bvp_tb_port_monitor.sv tb/bvp_tb.sv)
	@$(call bench_fault_run,bench-fault-register-write,register_write,registers); \
	if ! grep -q "^BENCH FAIL" $$log; then \
	  echo "bench-fault-register-write: FAIL (registers did not fail with the wide write; log in $$log)"; exit 1; \
	elif ! grep -q "^ERROR .*: read of 0018 gave" $$log; then \
	  echo "bench-fault-register-write: FAIL (registers failed, but not on a read of WEIGHT2; log in $$log)"; exit 1; \
	fi; \
	echo "bench-fault-register-write: PASS (registers fails on a read of WEIGHT2 with the wide write)"

# Give the lane's result buffer six slots in place of eight and run pillar4,
# whose cells must all come out right and whose rate must fall below the
# specification's 3,980 points per 1,000 cycles
BENCH_FAULT_SLOTS_PATCH ?= tests/faults/result_slots_six.patch
BENCH_FAULT_RATE_BOUND := 3980

.PHONY: bench-fault-result-slots
bench-fault-result-slots:
	$(call bench_fault_build,bench-fault-result-slots,result_slots,$(BENCH_FAULT_SLOTS_PATCH),tb/bvp_tb_port_monitor.sv tb/bvp_tb.sv)
	@$(call bench_fault_run,bench-fault-result-slots,result_slots,pillar4); \
	rate=$$(sed -n 's/^FIGURE points_per_kcycle \([0-9][0-9]*\)$$/\1/p' $$log); \
	if [ "$$(grep -vE '^- |^$$' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "bench-fault-result-slots: FAIL (pillar4 did not end BENCH PASS with six slots; log in $$log)"; exit 1; \
	elif [ -z "$$rate" ] || [ "$$(grep -c '^FIGURE points_per_kcycle' $$log)" -ne 1 ]; then \
	  echo "bench-fault-result-slots: FAIL (pillar4 printed no single rate; log in $$log)"; exit 1; \
	elif [ $$rate -ge $(BENCH_FAULT_RATE_BOUND) ]; then \
	  echo "bench-fault-result-slots: FAIL (pillar4 gave $$rate points per 1,000 cycles with the patch, not below $(BENCH_FAULT_RATE_BOUND))"; exit 1; \
	fi; \
	echo "bench-fault-result-slots: PASS (pillar4 gives $$rate points per 1,000 cycles with six slots, below $(BENCH_FAULT_RATE_BOUND), and every cell right)"
