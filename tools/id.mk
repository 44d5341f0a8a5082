# Release 1.2: revision field of the ID register

ID_DIR ?= build/id
ID_REVISIONS := base cutoff
ID_THREADS ?= 3

# The simulator takes every core unless told otherwise; two simulation
# threads and one build thread peaked at three threads on the reset check
ID_POPPY_THREADS ?= --threads 2 --build-threads 1
ID_CHECKS_SIMULATOR := poppy sim -nospecify --timescale 1ns/1ps --seed 1 $(ID_POPPY_THREADS) --top {top} -f {files}

# Verilation runs its jobs beside its main thread, so -j 3 peaked at four
ID_VERILATOR_JOBS ?= --build-jobs $(ID_THREADS) --verilate-jobs 2

ID_PYTHON ?= python3
ID_COPIED := rtl model tb doc constraints
ID_INPUTS := $(sort $(wildcard rtl/*.sv rtl/*.f rtl/macros/*.sv model/*.py tb/*.sv doc/*.rst constraints/*.sdc)) \
             tools/synth.tcl tests/id/id_check.py
ID_RELEASED_VALUE := 42565001

# Patches before the ID patch, the ID patch, the ID, the cases and their
# released counterparts of each revision
ID_BEFORE_base :=
ID_PATCH_base := eco/revision-id.patch
ID_VALUE_base := 42565011
ID_CASES_base := tests/cases/release-1.2
ID_RELEASED_CASES_base := tests/cases
ID_GENERATOR_OPTIONS_base :=

ID_BEFORE_cutoff := eco/cutoff.patch
ID_PATCH_cutoff := eco/revision-id-cutoff.patch
ID_VALUE_cutoff := 42565012
ID_CASES_cutoff := tests/cases/release-1.2-eco
ID_RELEASED_CASES_cutoff := tests/cases/eco
ID_GENERATOR_OPTIONS_cutoff := --revision eco

# Wrong words for the bench faults: revision field 2, and the other variant
ID_FAULTS := revision variant
ID_FAULT_revision_base := 42565021
ID_FAULT_variant_base := 42565012
ID_FAULT_revision_cutoff := 42565022
ID_FAULT_variant_cutoff := 42565011
ID_FAULT_RUNS := registers resets

# ID_EXTRA_PATCH goes on after the ID patch; id-source-fault uses it
ID_EXTRA_PATCH ?=

ID_INPUT_SUMS := $(foreach revision,$(ID_REVISIONS),$(ID_DIR)/$(revision)/inputs.sha)
ID_SOURCES := $(foreach revision,$(ID_REVISIONS),$(ID_DIR)/$(revision)/source/.applied)
ID_SYNTH_SUMS := $(foreach revision,$(ID_REVISIONS),$(ID_DIR)/$(revision)/synth-inputs.sha)
ID_NETLISTS := $(foreach revision,$(ID_REVISIONS),$(ID_DIR)/$(revision)/bvp_top/synth/bvp_top.v)
ID_BENCHES := $(foreach revision,$(ID_REVISIONS),bench-id-$(revision)-verilator bench-id-$(revision)-poppy)
ID_SIM_RTL = $(addprefix $(1)/,$(SIM_RTL))
ID_SIM_BENCH = $(addprefix $(1)/,$(SIM_BENCH))

.PHONY: id-force id-source $(addprefix id-source-,$(ID_REVISIONS)) id-model id-cases id-cases-check id-cases-check-fault \
        synth-id bench-id $(addprefix bench-id-,$(ID_REVISIONS)) $(ID_BENCHES) \
        bench-id-fault $(addprefix bench-id-fault-,$(ID_REVISIONS)) id-source-fault id-design \
        xreset-id xreset-id-netlist xreset-id-fault id-checks

# Sources

# Hash every input, and renew the sum only when a content changes, so that a
# fresh checkout or a touched file copies nothing again
$(ID_INPUT_SUMS): $(ID_DIR)/%/inputs.sha: id-force
	@mkdir -p $(@D)
	@sha256sum $(ID_BEFORE_$*) $(ID_PATCH_$*) $(ID_EXTRA_PATCH) $(ID_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the released sources and apply the revision's patches
# The copy holds the synthesis script, which reads its file lists and
# constraints from the working folder, and a build link back to the
# revision's folder, where the netlist lands. The RTL is kept as it is just
# before the ID patch, the reference of the check.
id-source: $(ID_SOURCES)

$(addprefix id-source-,$(ID_REVISIONS)): id-source-%: $(ID_DIR)/%/source/.applied

$(ID_SOURCES): $(ID_DIR)/%/source/.applied: $(ID_DIR)/%/inputs.sha
	@echo "id-source-$*: copying the released sources to $(ID_DIR)/$*/source"
	@rm -rf $(ID_DIR)/$*/source $(ID_DIR)/$*/reference
	@mkdir -p $(ID_DIR)/$*/source/tools $(ID_DIR)/$*/reference
	@cp -r $(ID_COPIED) $(ID_DIR)/$*/source/
	@cp tools/synth.tcl $(ID_DIR)/$*/source/tools/
	@ln -s .. $(ID_DIR)/$*/source/build
	$(call id_apply,$*,$(ID_BEFORE_$*))
	@cp -r $(ID_DIR)/$*/source/rtl $(ID_DIR)/$*/reference/
	$(call id_apply,$*,$(ID_PATCH_$*) $(ID_EXTRA_PATCH))
	@$(ID_PYTHON) tests/id/id_check.py --name id-source-$* source --reference $(ID_DIR)/$*/reference \
	  --patched $(ID_DIR)/$*/source --id $(ID_VALUE_$*)
	@touch $@

# Arguments: revision, patches
define id_apply
	@for patch in $(2); do \
	  echo "id-source-$(1): applying $$patch"; \
	  patch -d $(ID_DIR)/$(1)/source -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(ID_DIR)/$(1)/patch.log 2>&1 \
	    || { cat $(ID_DIR)/$(1)/patch.log; echo "id-source-$(1): FAIL ($$patch does not apply with --fuzz=0)"; exit 1; }; \
	  if find $(ID_DIR)/$(1)/source -name '*.rej' | grep -q .; then \
	    echo "id-source-$(1): FAIL (rejected hunks of $$patch)"; exit 1; fi; \
	done
endef

# The ID patch must fail on a second copy of itself, on a change of another
# register bank line and on a change of another RTL file
ID_SOURCE_FAULTS := again=eco/revision-id.patch extra_line=tests/faults/id_extra_line.patch \
                    other_file=tests/faults/id_other_file.patch
id_source_fault_message_again := does not apply with --fuzz=0
id_source_fault_message_extra_line := changes more than the ID_VALUE line: .*ADDRESS_ROWS
id_source_fault_message_other_file := changes RTL besides rtl/bvp_reg_bank.sv: rtl/bvp_reg_port.sv

id-source-fault:
	@rm -rf $(ID_DIR)/source_fault
	@mkdir -p $(ID_DIR)/source_fault
	@missed=""; \
	for fault in $(ID_SOURCE_FAULTS); do \
	  name=$${fault%%=*}; patch=$${fault#*=}; log=$(ID_DIR)/source_fault/$$name.log; \
	  echo "id-source-fault: $$patch after the ID patch"; \
	  if $(MAKE) --no-print-directory id-source-base ID_DIR=$(ID_DIR)/source_fault/$$name ID_EXTRA_PATCH=$$patch \
	    > $$log 2>&1; then \
	    echo "id-source-fault: $$name passed"; missed="$$missed $$name"; continue; \
	  fi; \
	  grep "FAIL" $$log | grep -v "^make" | head -2 | cut -c 1-200; \
	  case $$name in \
	    again) message="$(id_source_fault_message_again)" ;; \
	    extra_line) message="$(id_source_fault_message_extra_line)" ;; \
	    *) message="$(id_source_fault_message_other_file)" ;; \
	  esac; \
	  grep -q "FAIL (.*$$message" $$log || { echo "id-source-fault: $$name failed for another reason"; missed="$$missed $$name"; }; \
	done; \
	if [ -n "$$missed" ]; then echo "id-source-fault: FAIL ($${missed# }; logs in $(ID_DIR)/source_fault)"; exit 1; fi; \
	echo "id-source-fault: PASS (the ID source check fails on all three)"

# Model

# Self-test of each patched reference model
id-model: $(ID_SOURCES)
	@failed=""; \
	for revision in $(ID_REVISIONS); do \
	  (cd $(ID_DIR)/$$revision/source/model && $(ID_PYTHON) test_model.py) > $(ID_DIR)/$$revision/model.log 2>&1 \
	    || failed="$$failed $$revision"; \
	  echo "id-model: $$revision model, $$(tail -1 $(ID_DIR)/$$revision/model.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "id-model: FAIL ($${failed# }; logs in $(ID_DIR)/REVISION/model.log)"; exit 1; fi; \
	echo "id-model: PASS"

# Cases

# Regenerate the cases of each revision with its patched generator, which
# writes to its own case folder in the copy, then compare them with the
# released ones
id-cases: $(ID_SOURCES)
	@for revision in $(ID_REVISIONS); do \
	  case $$revision in base) cases=$(ID_CASES_base); options="$(ID_GENERATOR_OPTIONS_base)" ;; \
	    *) cases=$(ID_CASES_cutoff); options="$(ID_GENERATOR_OPTIONS_cutoff)" ;; esac; \
	  echo "id-cases: generating $$cases from the $$revision generator"; \
	  rm -rf $(ID_DIR)/$$revision/source/$$cases; \
	  (cd $(ID_DIR)/$$revision/source/model && $(ID_PYTHON) make_cases.py $$options) > $(ID_DIR)/$$revision/cases.log 2>&1 \
	    || { tail -5 $(ID_DIR)/$$revision/cases.log; echo "id-cases: FAIL (the $$revision generator failed)"; exit 1; }; \
	  test -n "$$(ls $(ID_DIR)/$$revision/source/$$cases 2>/dev/null)" \
	    || { echo "id-cases: FAIL (the $$revision generator wrote nothing to $$cases)"; exit 1; }; \
	  rm -rf $$cases; cp -r $(ID_DIR)/$$revision/source/$$cases $$cases; \
	  echo "id-cases: $$(ls $$cases | wc -l) files in $$cases"; \
	done
	@$(MAKE) --no-print-directory id-cases-check
	@git status --short $(ID_CASES_base) $(ID_CASES_cutoff)

# The cases may differ from the released ones in their header and the ID reads alone
id-cases-check:
	@failed=""; \
	for revision in $(ID_REVISIONS); do \
	  case $$revision in \
	    base) released=$(ID_RELEASED_CASES_base); cases=$(ID_CASES_base); value=$(ID_VALUE_base) ;; \
	    *) released=$(ID_RELEASED_CASES_cutoff); cases=$(ID_CASES_cutoff); value=$(ID_VALUE_cutoff) ;; \
	  esac; \
	  $(ID_PYTHON) tests/id/id_check.py --name id-cases-check-$$revision cases --released $$released --new $$cases \
	    --old-id $(ID_RELEASED_VALUE) --new-id $$value || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "id-cases-check: FAIL ($${failed# })"; exit 1; fi; \
	echo "id-cases-check: PASS"

# A copy of the base cases with one cell changed in workload and the ID read
# of resets back at the released ID must fail on both files
id-cases-check-fault:
	@rm -rf $(ID_DIR)/cases_fault
	@mkdir -p $(ID_DIR)/cases_fault
	@cp -r $(ID_CASES_base) $(ID_DIR)/cases_fault/cases
	@sed -i '2y/0123456789abcdef/123456789abcdef0/' $(ID_DIR)/cases_fault/cases/workload.cells
	@sed -i 's/ffffffff$(ID_VALUE_base)0000$$/ffffffff$(ID_RELEASED_VALUE)0000/' $(ID_DIR)/cases_fault/cases/resets.stim
	@for file in workload.cells resets.stim; do \
	  changed=$$(diff $(ID_CASES_base)/$$file $(ID_DIR)/cases_fault/cases/$$file | grep -c '^>'); \
	  echo "id-cases-check-fault: $$changed line changed in a copy of $$file"; \
	  test "$$changed" = 1 || { echo "id-cases-check-fault: FAIL (the fault must change one line of $$file)"; exit 1; }; \
	done
	@$(ID_PYTHON) tests/id/id_check.py --name id-cases-check-fault cases --released $(ID_RELEASED_CASES_base) \
	  --new $(ID_DIR)/cases_fault/cases --old-id $(ID_RELEASED_VALUE) --new-id $(ID_VALUE_base) \
	  > $(ID_DIR)/cases_fault/check.log 2>&1; echo $$? > $(ID_DIR)/cases_fault/status
	@grep -v "ID reads expect" $(ID_DIR)/cases_fault/check.log
	@test "$$(cat $(ID_DIR)/cases_fault/status)" = 1 || { echo "id-cases-check-fault: FAIL (the check passed)"; exit 1; }
	@grep -q "^id-cases-check-fault: workload.cells: line 2 differs" $(ID_DIR)/cases_fault/check.log \
	  || { echo "id-cases-check-fault: FAIL (the check missed the changed cell)"; exit 1; }
	@grep -q "^id-cases-check-fault: resets.stim: line [0-9]*: the ID read expects 0x$(ID_RELEASED_VALUE)" \
	  $(ID_DIR)/cases_fault/check.log || { echo "id-cases-check-fault: FAIL (the check missed the released ID)"; exit 1; }
	@echo "id-cases-check-fault: PASS (the check fails on the changed cell and on the released ID)"

# Synthesis

# Resynthesize only when the top's patched RTL, its constraints or the
# script change
# The sum has a recipe of its own, because make reads the date of a file
# again only after running that file's recipe, and missed a sum renewed by
# the copy's recipe until the next call.
$(ID_SYNTH_SUMS): $(ID_DIR)/%/synth-inputs.sha: $(ID_DIR)/%/source/.applied
	@cd $(ID_DIR)/$*/source && { find rtl -type f | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum constraints/bvp_top.func.sdc tools/synth.tcl; } > ../synth-inputs.sha.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesize each patched top as synth-bvp_top does the released one, with
# the same script and SYNTH_THREADS, then set the figures beside the
# released top's
synth-id: $(ID_NETLISTS)
	@test -f build/bvp_top/synth/summary.tsv \
	  || { echo "synth-id: FAIL (no build/bvp_top/synth/summary.tsv of the released top, make synth-bvp_top)"; exit 1; }
	@printf "%-40s %7s %6s %6s %9s %6s %5s %5s\n" netlist cells flops gates area_um2 rvt lvt slvt \
	  > $(ID_DIR)/synth_compare.txt
	@for folder in build/bvp_top/synth $(dir $(ID_NETLISTS)); do \
	  awk -F'\t' -v netlist=$${folder%/}/bvp_top.v 'NR == 2 { printf "%-40s %7s %6s %6s %9s %6s %5s %5s\n", \
	    netlist, $$2, $$3, $$4, $$5, $$7, $$8, $$9 }' $$folder/summary.tsv >> $(ID_DIR)/synth_compare.txt; \
	done
	@cat $(ID_DIR)/synth_compare.txt
	@for revision in $(ID_REVISIONS); do \
	  echo "cells of the $$revision top less the released top's:" >> $(ID_DIR)/synth_compare.txt; \
	  awk 'FNR == NR { if (NF == 3 && $$3 ~ /_ASAP7_/) released[$$3] = $$1; next } \
	    NF == 3 && $$3 ~ /_ASAP7_/ { patched[$$3] = $$1 } \
	    END { for (cell in released) if (!(cell in patched)) patched[cell] = 0; \
	      for (cell in patched) if (patched[cell] != released[cell] + 0) \
	        printf "  %-28s %+d\n", cell, patched[cell] - released[cell] }' \
	    build/bvp_top/synth/cells.txt $(ID_DIR)/$$revision/bvp_top/synth/cells.txt | sort > $(ID_DIR)/$$revision/cells_diff.txt; \
	  cat $(ID_DIR)/$$revision/cells_diff.txt >> $(ID_DIR)/synth_compare.txt; \
	  echo "synth-id: $$revision top against the released top: $$(wc -l < $(ID_DIR)/$$revision/cells_diff.txt) cell kinds differ in count, $$(diff build/bvp_top/synth/bvp_top.v $(ID_DIR)/$$revision/bvp_top/synth/bvp_top.v | grep -c '^[<>]') netlist lines"; \
	done
	@echo "synth-id: figures and cell counts in $(ID_DIR)/synth_compare.txt"

$(ID_NETLISTS): $(ID_DIR)/%/bvp_top/synth/bvp_top.v: $(ID_DIR)/%/synth-inputs.sha | $(ID_DIR)/%/source/.applied
	@mkdir -p $(ID_DIR)/$*/bvp_top/synth
	@echo "synth-id: synthesizing the $* top of release 1.2 at the slow corner on $(SYNTH_THREADS) threads"
	@cd $(ID_DIR)/$*/source && $(GATESYN) tools/synth.tcl bvp_top $(SYNTH_THREADS) > build/bvp_top/synth/synth.log 2>&1 \
	  || { tail -20 build/bvp_top/synth/synth.log; echo "synth-id: FAIL ($*)"; exit 1; }
	@grep -h "FLOW-04[02]\|^synthesis of" $(ID_DIR)/$*/bvp_top/synth/synth.log
	@echo "synth-id: netlist in $@"

# Bench

# Every bench run on each patched copy against its own cases, in Verilator
# and in the simulator, as bench-eco runs them. The runs start in the
# repository, where the patched bench finds its case folder.
bench-id: $(ID_BENCHES)

$(addprefix bench-id-,$(ID_REVISIONS)): bench-id-%: bench-id-%-verilator bench-id-%-poppy

$(foreach revision,$(ID_REVISIONS),$(eval bench-id-$(revision)-verilator bench-id-$(revision)-poppy: \
  SIM_BUILD := $(ID_DIR)/$(revision)/bench))

$(foreach revision,$(ID_REVISIONS),bench-id-$(revision)-verilator): bench-id-%-verilator: $(ID_DIR)/%/source/.applied
	@mkdir -p $(ID_DIR)/$*/bench/verilator
	@echo "bench-id-$*-verilator: building the testbench on the $* revision of release 1.2"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	  -Mdir $(ID_DIR)/$*/bench/verilator/obj -o bvp_tb $(ID_VERILATOR_JOBS) $(call ID_SIM_RTL,$(ID_DIR)/$*/source) \
	  -v $(SIM_CELLS) $(call ID_SIM_BENCH,$(ID_DIR)/$*/source) \
	  > $(ID_DIR)/$*/bench/verilator/build.log 2>&1 || { tail -20 $(ID_DIR)/$*/bench/verilator/build.log; exit 1; }
	$(call sim_runs,verilator,$(ID_DIR)/$*/bench/verilator/obj/bvp_tb)

$(foreach revision,$(ID_REVISIONS),bench-id-$(revision)-poppy): bench-id-%-poppy: $(ID_DIR)/%/source/.applied
	@mkdir -p $(ID_DIR)/$*/bench/poppy
	@echo "bench-id-$*-poppy: the testbench on the $* revision of release 1.2"
	$(call sim_runs,poppy,poppy sim -nospecify --timescale 1ns/1ps --seed 1 $(ID_POPPY_THREADS) --top bvp_tb \
	  $(call ID_SIM_RTL,$(ID_DIR)/$*/source) -v $(SIM_CELLS) $(call ID_SIM_BENCH,$(ID_DIR)/$*/source))

# Run registers and resets on copies whose ID has a wrong revision field or
# variant. Each run must fail on a read of the ID.
bench-id-fault: $(addprefix bench-id-fault-,$(ID_REVISIONS))

$(addprefix bench-id-fault-,$(ID_REVISIONS)): bench-id-fault-%: $(ID_DIR)/%/source/.applied
	@rm -rf $(ID_DIR)/$*/bench_fault
	@missed=""; \
	for fault in $(foreach fault,$(ID_FAULTS),$(fault)=$(ID_FAULT_$(fault)_$*)); do \
	  name=$${fault%%=*}; wrong=$${fault#*=}; work=$(ID_DIR)/$*/bench_fault/$$name; \
	  mkdir -p $$work; \
	  cp -r $(ID_DIR)/$*/source/rtl $(ID_DIR)/$*/source/tb $$work/; \
	  sed -i "s/^\(  localparam logic \[31:0\] ID_VALUE = 32'h\)[0-9A-Fa-f_]*;/\1$$wrong;/" $$work/rtl/bvp_reg_bank.sv; \
	  changed=$$(diff -r $(ID_DIR)/$*/source/rtl $$work/rtl | grep -c '^>'); \
	  test "$$changed" = 1 || { echo "bench-id-fault-$*: FAIL (the $$name fault changed $$changed lines)"; exit 1; }; \
	  echo "bench-id-fault-$*: $$name field wrong, the ID reads $$wrong in place of $(ID_VALUE_$*)"; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module bvp_tb \
	    -Mdir $$work/obj -o bvp_tb $(ID_VERILATOR_JOBS) $(call ID_SIM_RTL,$$work) -v $(SIM_CELLS) \
	    $(call ID_SIM_BENCH,$$work) > $$work/build.log 2>&1 \
	    || { tail -20 $$work/build.log; echo "bench-id-fault-$*: FAIL (no build)"; exit 1; }; \
	  for run in $(ID_FAULT_RUNS); do \
	    log=$$work/$$run.log; \
	    $$work/obj/bvp_tb +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    read=$$(grep -m 1 "^ERROR .*read of 0000 gave $$wrong, expected $(ID_VALUE_$*)" $$log); \
	    if grep -q "^BENCH FAIL" $$log && [ -n "$$read" ]; then \
	      echo "bench-id-fault-$*: $$run fails: $$(echo "$$read" | cut -c 1-110)"; \
	    else \
	      echo "bench-id-fault-$*: $$run did not fail on the ID read (log in $$log)"; missed="$$missed $$name/$$run"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-id-fault-$*: FAIL ($${missed# })"; exit 1; fi; \
	echo "bench-id-fault-$*: PASS ($(ID_FAULT_RUNS) fail on the ID read with a wrong revision field and with a wrong variant)"

# Design descriptions

# Write the base top of release 1.2 as designs/bvp_top-id.json and the
# cutoff top as designs/bvp_top-eco.json, each from designs/bvp_top.json with
# the RTL, bench, specification and model of its patched copy
id-design: $(ID_SOURCES)
	$(call id_design,$(ID_DIR)/base/source,$(ID_CASES_base),designs/bvp_top-id.json)
	$(call id_design,$(ID_DIR)/cutoff/source,$(ID_CASES_cutoff),designs/bvp_top-eco.json)

# Arguments: source copy, cases, design file
define id_design
	@$(ID_PYTHON) -c 'import json, os, sys; \
	  source, cases, out = sys.argv[1:]; \
	  design = json.load(open("designs/bvp_top.json")); \
	  patched = lambda path: f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "doc", "model") and not path.startswith("rtl/macros/") else path; \
	  design["files"] = [patched(path) for path in design["files"]]; \
	  design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [cases]; \
	  design["spec"] = patched(design["spec"]); \
	  design["model"] = patched(design["model"]); \
	  [macro.update(model=[patched(path) for path in macro["model"]]) for macro in design["macros"]]; \
	  paths = design["files"] + design["bench"]["files"] + [design["spec"], design["model"]] + [path for macro in design["macros"] for path in macro["model"]]; \
	  missing = [path for path in paths if not os.path.isfile(path)] + [path for path in design["bench"]["data"] if not os.path.isdir(path)]; \
	  missing and sys.exit(f"id-design: FAIL ({out} would name missing files: {missing[:3]})"); \
	  open(out, "w").write(json.dumps(design, indent=2) + "\n"); \
	  print(f"id-design: wrote {out} from {source} with the cases in {cases}")' $(1) $(2) $(3)
endef

# Reset check

# Reset from unknown on each patched copy, with the ID of its register bank
xreset-id: $(ID_SOURCES)
	@failed=""; \
	for revision in $(ID_REVISIONS); do \
	  echo "xreset-id: $$revision revision of release 1.2 from RTL"; \
	  $(MAKE) --no-print-directory xreset XRESET_SOURCE_TREE=$(ID_DIR)/$$revision/source \
	    CHECKS_BUILD=$(ID_DIR)/$$revision/checks CHECKS_SIMULATOR="$(ID_CHECKS_SIMULATOR)" || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "xreset-id: FAIL ($${failed# })"; exit 1; fi; \
	echo "xreset-id: PASS (both revisions)"

# The same on each patched top's netlist, with the partitions' netlists of
# its revision
ID_LANE_NETLIST_base := build/bvp_lane/synth/bvp_lane.v
ID_LANE_NETLIST_cutoff := build/eco/bvp_lane/synth/bvp_lane.v

xreset-id-netlist: $(ID_NETLISTS) $(ID_LANE_NETLIST_cutoff)
	@failed=""; \
	for revision in $(ID_REVISIONS); do \
	  case $$revision in base) lane=$(ID_LANE_NETLIST_base) ;; *) lane=$(ID_LANE_NETLIST_cutoff) ;; esac; \
	  echo "xreset-id-netlist: $$revision top of release 1.2 from $(ID_DIR)/$$revision/bvp_top/synth/bvp_top.v"; \
	  $(MAKE) --no-print-directory xreset-netlist LEVEL=bvp_top XRESET_SOURCE_TREE=$(ID_DIR)/$$revision/source \
	    XRESET_NETLIST_bvp_top=$(ID_DIR)/$$revision/bvp_top/synth/bvp_top.v XRESET_NETLIST_bvp_lane=$$lane \
	    CHECKS_BUILD=$(ID_DIR)/$$revision/checks CHECKS_SIMULATOR="$(ID_CHECKS_SIMULATOR)" || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "xreset-id-netlist: FAIL ($${failed# })"; exit 1; fi; \
	echo "xreset-id-netlist: PASS (both revisions)"

# The reset check on the base copy, told to expect the released ID, must
# fail on the ID read
xreset-id-fault: $(ID_DIR)/base/source/.applied
	@mkdir -p $(ID_DIR)/base/checks_fault
	@echo "xreset-id-fault: base revision of release 1.2, expecting the released ID $(ID_RELEASED_VALUE)"
	@$(MAKE) --no-print-directory xreset XRESET_SOURCE_TREE=$(ID_DIR)/base/source XRESET_EXPECTED_ID=$(ID_RELEASED_VALUE) \
	  CHECKS_BUILD=$(ID_DIR)/base/checks_fault CHECKS_SIMULATOR="$(ID_CHECKS_SIMULATOR)" \
	  > $(ID_DIR)/base/checks_fault/xreset.log 2>&1; \
	  echo $$? > $(ID_DIR)/base/checks_fault/status
	@grep "FAIL\|expected" $(ID_DIR)/base/checks_fault/xreset.log | grep -v "^make" | cut -c 1-200
	@test "$$(cat $(ID_DIR)/base/checks_fault/status)" != 0 || { echo "xreset-id-fault: FAIL (the check passed)"; exit 1; }
	@grep -q "xreset: ID reads $(ID_VALUE_base), expected $(ID_RELEASED_VALUE)" $(ID_DIR)/base/checks_fault/xreset.log \
	  || { echo "xreset-id-fault: FAIL (the check failed, but not on the ID read)"; exit 1; }
	@echo "xreset-id-fault: PASS (the reset check fails on the ID read)"

# Every check of the ID field, each run even after a failure
ID_CHECKS := id-source id-model id-cases-check synth-id bench-id bench-id-fault id-source-fault id-cases-check-fault \
             xreset-id xreset-id-netlist xreset-id-fault

id-checks:
	$(call run_checks,$(ID_CHECKS))
