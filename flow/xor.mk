# Layer XOR of the top's GDS

XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
XOR_THREADS ?= 1
XOR_BUILD ?= build/xor
XOR_OPTIONS = --platform $(XOR_PLATFORM) --top bvp_top --partition bvp_lane --partition bvp_row_builder

# Routed tops and their metal-only changes
XOR_BASE_ROUTED ?= build/bvp_top/final/bvp_top.gds
XOR_BASE_METAL ?= build/bvp_top/metal/bvp_top.gds
XOR_CUTOFF_ROUTED ?= build/bvp_top-eco/final/bvp_top.gds
XOR_CUTOFF_METAL ?= build/bvp_top-eco/metal/bvp_top.gds

XOR_PAIRS := base cutoff revisions
XOR_FIRST_base = $(XOR_BASE_ROUTED)
XOR_SECOND_base = $(XOR_BASE_METAL)
XOR_FIRST_cutoff = $(XOR_CUTOFF_ROUTED)
XOR_SECOND_cutoff = $(XOR_CUTOFF_METAL)
XOR_FIRST_revisions = $(XOR_BASE_METAL)
XOR_SECOND_revisions = $(XOR_CUTOFF_METAL)

.PHONY: gds-xor gds-xor-negative $(addprefix gds-xor-,$(XOR_PAIRS))

# Each pair writes its table to build/xor/PAIR.txt and fails on a difference
# outside the metal and via layers
$(addprefix gds-xor-,$(XOR_PAIRS)): gds-xor-%:
	@mkdir -p $(XOR_BUILD)
	@echo "$@: $(XOR_FIRST_$*) against $(XOR_SECOND_$*)"
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_FIRST_$*) $(XOR_SECOND_$*) \
	  --threads $(XOR_THREADS) --out $(XOR_BUILD)/$*.txt \
	  || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# Run every pair, even after a failure
gds-xor:
	@failed=""; \
	for pair in $(XOR_PAIRS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-xor-$$pair || failed="$$failed gds-xor-$$pair"; \
	done; \
	if [ -n "$$failed" ]; then echo "gds-xor: FAIL ($${failed# })"; exit 1; fi; \
	echo "gds-xor: PASS"

# Copies of the routed base top, each with one fault. A moved metal
# shape of the top must be listed alone and pass. A moved shape on a base
# layer of a placed cell, a moved partition, a shape on a layer that the
# platform does not name and a cut file must fail, each with its own message.
XOR_NEGATIVE := $(XOR_BUILD)/negative
XOR_FAULT_METAL ?= M3
XOR_FAULT_BASE ?= Active
XOR_FAULT_UNNAMED ?= 63/63

gds-xor-negative:
	@test -f $(XOR_BASE_ROUTED) || { echo "$@: FAIL (no $(XOR_BASE_ROUTED))"; exit 1; }
	@mkdir -p $(XOR_NEGATIVE)

	@echo "$@: a moved $(XOR_FAULT_METAL) shape of the top"
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) fault $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/metal.gds \
	  --kind move-top --layer $(XOR_FAULT_METAL) || { echo "$@: FAIL (no metal fault)"; exit 1; }
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/metal.gds \
	  --threads $(XOR_THREADS) --out $(XOR_NEGATIVE)/metal.txt > $(XOR_NEGATIVE)/metal.log 2>&1 \
	  || { tail -5 $(XOR_NEGATIVE)/metal.log; echo "$@: FAIL (a moved metal shape failed the XOR)"; exit 1; }
	@cat $(XOR_NEGATIVE)/metal.txt
	@listed=$$(awk '$$1 !~ /^#/ && $$1 != "layer" && $$1 != "result:" { print $$1 }' $(XOR_NEGATIVE)/metal.txt | tr '\n' ' '); \
	if [ "$$listed" != "$(XOR_FAULT_METAL) " ]; then \
	  echo "$@: FAIL (the XOR listed '$$listed' for a moved $(XOR_FAULT_METAL) shape)"; exit 1; fi

	@echo "$@: a moved $(XOR_FAULT_BASE) shape in a cell placed in the top"
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) fault $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/base.gds \
	  --kind move-cell --layer $(XOR_FAULT_BASE) || { echo "$@: FAIL (no base layer fault)"; exit 1; }
	@if $(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/base.gds \
	    --threads $(XOR_THREADS) --out $(XOR_NEGATIVE)/base.txt > $(XOR_NEGATIVE)/base.log 2>&1; then \
	  echo "$@: FAIL (the XOR passed a moved $(XOR_FAULT_BASE) shape)"; exit 1; fi
	@cat $(XOR_NEGATIVE)/base.txt
	@grep "^result: FAIL (difference on layers that are neither metal nor via: .*\b$(XOR_FAULT_BASE) " $(XOR_NEGATIVE)/base.txt \
	  > /dev/null || { echo "$@: FAIL (the XOR did not name $(XOR_FAULT_BASE))"; exit 1; }

	@echo "$@: a moved partition"
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) fault $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/partition.gds \
	  --kind move-partition || { echo "$@: FAIL (no partition fault)"; exit 1; }
	@if $(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/partition.gds \
	    --threads $(XOR_THREADS) --out $(XOR_NEGATIVE)/partition.txt > $(XOR_NEGATIVE)/partition.log 2>&1; then \
	  echo "$@: FAIL (the XOR passed a moved partition)"; exit 1; fi
	@cat $(XOR_NEGATIVE)/partition.txt
	@grep "^result: FAIL (2 partition placements differ)" $(XOR_NEGATIVE)/partition.txt > /dev/null \
	  || { echo "$@: FAIL (the XOR did not report the moved partition)"; exit 1; }

	@echo "$@: a shape on layer $(XOR_FAULT_UNNAMED)"
	@$(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) fault $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/unnamed.gds \
	  --kind add --layer $(XOR_FAULT_UNNAMED) || { echo "$@: FAIL (no unnamed layer fault)"; exit 1; }
	@if $(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/unnamed.gds \
	    > $(XOR_NEGATIVE)/unnamed.log 2>&1; then \
	  echo "$@: FAIL (the XOR passed a shape on layer $(XOR_FAULT_UNNAMED))"; exit 1; fi
	@grep "gds_xor: FAIL (cannot name layer $(XOR_FAULT_UNNAMED) " $(XOR_NEGATIVE)/unnamed.log \
	  || { tail -3 $(XOR_NEGATIVE)/unnamed.log; echo "$@: FAIL (no message on layer $(XOR_FAULT_UNNAMED))"; exit 1; }

	@echo "$@: the first 1,000,000 bytes of the top"
	@head -c 1000000 $(XOR_BASE_ROUTED) > $(XOR_NEGATIVE)/cut.gds
	@if $(XOR_PYTHON) flow/gds_xor.py $(XOR_OPTIONS) compare $(XOR_BASE_ROUTED) $(XOR_NEGATIVE)/cut.gds \
	    > $(XOR_NEGATIVE)/cut.log 2>&1; then \
	  echo "$@: FAIL (the XOR passed a cut file)"; exit 1; fi
	@grep "gds_xor: FAIL (cannot read $(XOR_NEGATIVE)/cut.gds" $(XOR_NEGATIVE)/cut.log \
	  || { tail -3 $(XOR_NEGATIVE)/cut.log; echo "$@: FAIL (no message on the cut file)"; exit 1; }

	@rm -f $(XOR_NEGATIVE)/*.gds
	@echo "$@: PASS (moved $(XOR_FAULT_METAL) shape listed and passed; moved $(XOR_FAULT_BASE) shape, moved partition, layer $(XOR_FAULT_UNNAMED) and cut file failed)"
