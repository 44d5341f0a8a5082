# Testbench runs on RTL with a deliberate fault

BENCH_FAULT_BUILD ?= build/bench_faults

.PHONY: bench-fault-score-word

# Take the same-word hold out of the lane ring and run score_word, which must fail on a cell
bench-fault-score-word:
	@rm -rf $(BENCH_FAULT_BUILD)/score_word
	@mkdir -p $(BENCH_FAULT_BUILD)/score_word
	@echo "bench-fault-score-word: patching a copy of the RTL with tests/faults/score_word_no_hold.patch"
	@cp -r rtl $(BENCH_FAULT_BUILD)/score_word/rtl
	@patch -s -d $(BENCH_FAULT_BUILD)/score_word -p1 < tests/faults/score_word_no_hold.patch \
	  || { echo "bench-fault-score-word: FAIL (the patch does not apply)"; exit 1; }
	@echo "bench-fault-score-word: building the testbench on the patched RTL"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(BENCH_FAULT_BUILD)/score_word/obj -o bvp_tb -j 3 \
	  $(addprefix $(BENCH_FAULT_BUILD)/score_word/,$(SIM_RTL)) -v $(SIM_CELLS) $(SIM_BENCH) \
	  > $(BENCH_FAULT_BUILD)/score_word/build.log 2>&1 \
	  || { tail -20 $(BENCH_FAULT_BUILD)/score_word/build.log; echo "bench-fault-score-word: FAIL (no build)"; exit 1; }
	@echo "bench-fault-score-word: running score_word"
	@$(BENCH_FAULT_BUILD)/score_word/obj/bvp_tb +test=score_word +period_ns=$(SIM_PERIOD) \
	  > $(BENCH_FAULT_BUILD)/score_word/run.log 2>&1; true
	@grep -m 3 "^ERROR" $(BENCH_FAULT_BUILD)/score_word/run.log | cut -c 1-160 || true
	@grep -q "^BENCH FAIL" $(BENCH_FAULT_BUILD)/score_word/run.log \
	  || { echo "bench-fault-score-word: FAIL (score_word did not fail without the hold)"; exit 1; }
	@grep -q "^ERROR .*: cell [0-9]* (frame" $(BENCH_FAULT_BUILD)/score_word/run.log \
	  || { echo "bench-fault-score-word: FAIL (score_word failed, but on no cell value)"; exit 1; }
	@echo "bench-fault-score-word: PASS (score_word fails on cell values without the hold)"
