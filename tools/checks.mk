# Reset and scan shift checks on Poppy

CHECKS_LEVELS := bvp_lane bvp_row_builder bvp_top
CHECKS_BUILD := build/checks
CHECKS_PYTHON ?= python3
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_PLATFORM := $(CHECKS_FLOW_HOME)/platforms/asap7
CHECKS_OPENROAD ?= openroad
CHECKS_TIMEOUT ?= 1800

# Four-state simulation from X: no initial values, no timing, netlists without
# a timescale run in ns
CHECKS_SIMULATOR ?= poppy sim -nospecify --timescale 1ns/1ps --seed 1 --top {top} -f {files}

# Cell models: the kit ships RVT only, so the LVT and SLVT names are served by
# renamed copies in the build folder
CHECKS_CELL_DIR := $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_CELL_FILES := $(sort $(wildcard $(CHECKS_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CHECKS_CELL_DIR)/empty.v
CHECKS_FLAVOR_FILES := $(foreach flavor,L SL,$(addprefix $(CHECKS_BUILD)/cells/$(flavor).,$(notdir $(CHECKS_CELL_FILES))))
CHECKS_LIBRARIES := $(addprefix --library ,$(CHECKS_CELL_FILES) $(CHECKS_FLAVOR_FILES))

define checks_cells
	@test -f $(CHECKS_CELL_DIR)/empty.v || { echo "$(1): FAIL (no cell models in $(CHECKS_CELL_DIR))"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/cells
	@for flavor in L SL; do \
	  for file in $(CHECKS_CELL_FILES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(CHECKS_BUILD)/cells/$$flavor.$$(basename $$file); \
	  done; \
	done
endef

define checks_level
	@test -n "$(filter $(LEVEL),$(CHECKS_LEVELS))" || { echo "$(1): FAIL (LEVEL must be one of $(CHECKS_LEVELS), not '$(LEVEL)')"; exit 1; }
endef

.PHONY: xreset xreset-netlist xreset-fault scan-shift scan-shift-fault scan-shift-spares scan-shift-used-negative

# Reset check

CHECKS_RTL_LISTS := --rtl bvp_top=rtl/top.f --rtl bvp_lane=rtl/lane.f \
                    --rtl bvp_row_builder=rtl/row_builder.f --common rtl/macros.f
# XRESET_SOURCE=layout takes the stitched netlists that scan-shift wrote for
# the same LEVEL, so that scan_out is checked behind real chains
XRESET_SOURCE ?= synth
xreset_netlist = $(or $(XRESET_NETLIST_$(1)),$(if $(filter layout,$(XRESET_SOURCE)),$(CHECKS_BUILD)/scan/$(LEVEL)/$(1).v,build/$(1)/synth/$(1).v))
xreset_netlists = $(if $(filter bvp_top,$(1)),$(foreach level,$(CHECKS_LEVELS),--netlist $(level)=$(call xreset_netlist,$(level))),--netlist $(1)=$(call xreset_netlist,$(1)))

# XRESET_SOURCE_TREE takes the RTL and file lists from another copy of the
# sources, such as a revision under build/id. The ID that the bench expects
# is read from the ID_VALUE line of that copy's register bank, unless
# XRESET_EXPECTED_ID names another.
XRESET_SOURCE_TREE ?= .
xreset_bank = $(XRESET_SOURCE_TREE)/rtl/bvp_reg_bank.sv
XRESET_EXPECTED_ID ?= $(shell sed -n "s/^ *localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" \
                        $(xreset_bank) 2>/dev/null | tr -d _)
XRESET_OPTIONS = --source-tree $(XRESET_SOURCE_TREE) --expected-id $(XRESET_EXPECTED_ID)

define xreset_id
	@test "$(words $(XRESET_EXPECTED_ID))" = 1 || { echo "$(1): FAIL (no single ID_VALUE line in $(xreset_bank))"; exit 1; }
	@echo "$(1): ID $(XRESET_EXPECTED_ID) expected, from $(if $(filter command line,$(origin XRESET_EXPECTED_ID)),the command line,$(xreset_bank))"
endef

xreset:
	$(call xreset_id,xreset)
	$(call checks_cells,xreset)
	@$(CHECKS_PYTHON) tests/xreset/xreset.py $(CHECKS_RTL_LISTS) $(CHECKS_LIBRARIES) $(XRESET_OPTIONS) \
	  --work $(CHECKS_BUILD)/xreset/rtl --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"

xreset-netlist:
	$(call checks_level,xreset)
	$(call xreset_id,xreset)
	$(call checks_cells,xreset)
	@$(CHECKS_PYTHON) tests/xreset/xreset.py $(CHECKS_RTL_LISTS) $(CHECKS_LIBRARIES) $(XRESET_OPTIONS) \
	  $(call xreset_netlists,$(LEVEL)) \
	  --work $(CHECKS_BUILD)/xreset/$(LEVEL) --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"

# The output register of the row builder loses its reset: cell_valid must be
# reported unknown
xreset-fault:
	$(call xreset_id,xreset-fault)
	$(call checks_cells,xreset-fault)
	@$(CHECKS_PYTHON) tests/xreset/xreset.py $(CHECKS_RTL_LISTS) $(CHECKS_LIBRARIES) $(XRESET_OPTIONS) \
	  --patch tests/faults/row_output_valid_no_reset.patch --expect-unknown cell_valid \
	  --work $(CHECKS_BUILD)/xreset/fault --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"

# Scan shift check

# Netlists are written from the DEF of each level's furthest stage, the
# metal-only layout first and then the final one, under build/LEVEL or, for
# a revision, under build/CHECKS_DIR_LEVEL. The stage order decides, not the
# file dates: make signoff places every level for the floorplan check after
# its final layout, and the newer placed DEF must not stand in for the final
# one. A metal-only layout comes with the stage's list of used spares,
# spares_used.txt beside it, which the trace reads (SPARES_USED_LEVEL takes
# another list).
CHECKS_STAGES := metal final route cts place
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavor,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(CHECKS_PLATFORM)/lef/$(macro).lef)
CHECKS_MACRO_SOURCES := $(addprefix --source ,$(shell cat rtl/macros.f))
checks_partitions = $(if $(filter bvp_top,$(1)),bvp_lane bvp_row_builder)

# Chains of the top: lane k on 2k and 2k+1, the row builder on 8 and 9, and
# chains 10 and 11 on the top's own flops
CHECKS_TOP_ROUTES := --through 0=u_lane0[0] --through 1=u_lane0[1] --through 2=u_lane1[0] --through 3=u_lane1[1] \
                     --through 4=u_lane2[0] --through 5=u_lane2[1] --through 6=u_lane3[0] --through 7=u_lane3[1] \
                     --through 8=u_row_builder[0] --through 9=u_row_builder[1]

# Write the netlists of levels $(1) for check $(2) into folder $(3); the top's
# DEF needs the partitions' abstracts from their own flow
define checks_netlists
	@mkdir -p $(3); \
	checks_dir() { \
	  case $$1 in bvp_lane) echo $(or $(CHECKS_DIR_bvp_lane),bvp_lane) ;; \
	    bvp_row_builder) echo $(or $(CHECKS_DIR_bvp_row_builder),bvp_row_builder) ;; \
	    *) echo $(or $(CHECKS_DIR_bvp_top),bvp_top) ;; esac; \
	}; \
	checks_def() { \
	  for stage in $(CHECKS_STAGES); do \
	    if [ -f build/$$(checks_dir $$1)/$$stage/$$1.def ]; then echo build/$$(checks_dir $$1)/$$stage/$$1.def; return; fi; \
	  done; \
	}; \
	missing=""; \
	for level in $(1); do \
	  if [ -z "$$(checks_def $$level)" ]; then missing="$$missing $$level"; fi; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "$(2): FAIL (no DEF under build/LEVEL/ ($(CHECKS_STAGES)) for$$missing, so the chains cannot be read)"; exit 1; \
	fi; \
	lefs="$(CHECKS_LEFS)"; \
	for level in $(1); do \
	  def=$$(checks_def $$level); \
	  tail -c 200 $$def | grep -q "END DESIGN" || { echo "$(2): FAIL ($$def is incomplete, the flow may still be writing it)"; exit 1; }; \
	  echo "$(2): writing the $$level netlist from $$def"; \
	  echo $$def > $(3)/$$level.source; \
	  NETLIST_LEFS="$$lefs" NETLIST_DEF=$$def NETLIST_OUT=$(3)/$$level.v \
	    $(CHECKS_OPENROAD) -no_splash -exit flow/write_netlist.tcl > $(3)/$$level.netlist.log 2>&1 \
	    || { tail -5 $(3)/$$level.netlist.log; echo "$(2): FAIL (no netlist from $$def, see $(3)/$$level.netlist.log)"; exit 1; }; \
	  abstract=""; \
	  for candidate in build/$$(checks_dir $$level)/views/$$level.lef build/pnr/$$level/results/asap7/$$level/base/$$level.lef $(foreach stage,$(CHECKS_STAGES),build/$$(checks_dir $$level)/$(stage)/$$level.lef); do \
	    if [ -z "$$abstract" ] && [ -f $$candidate ]; then abstract=$$candidate; fi; \
	  done; \
	  if [ -n "$$abstract" ]; then lefs="$$lefs $$abstract"; \
	  elif [ "$$level" != "$(lastword $(1))" ]; then \
	    echo "$(2): FAIL (no abstract LEF of $$level, which the $(lastword $(1)) DEF needs)"; exit 1; \
	  fi; \
	done
endef

# The list of used spares of the DEF that a level's netlist came from in
# folder $(2): SPARES_USED_$(1), or the list beside a metal-only layout
define checks_used
	used="$(SPARES_USED_$(1))"; def=$$(cat $(2)/$(1).source); \
	case $$def in */metal/$(1).def) used=$${used:-$$(dirname $$def)/spares_used.txt} ;; esac
endef

# The cutoff lane belongs to the cutoff top. Once the base top has a
# metal-only layout, the own checks of the ECO revision must name the cutoff
# top too, or they would read the base revision's metal with the cutoff lane.
define checks_revision
	@if [ "$(CHECKS_DIR_bvp_lane)" = bvp_lane-eco ] && [ "$(or $(CHECKS_DIR_bvp_top),bvp_top)" = bvp_top ] \
	    && [ -f build/bvp_top/metal/bvp_top.def ]; then \
	  echo "$(1): FAIL (the cutoff lane with the base top's metal-only layout; set CHECKS_DIR_bvp_top=bvp_top-eco)"; exit 1; fi
endef

scan-shift:
	$(call checks_level,scan-shift)
	$(if $(filter bvp_top,$(LEVEL)),$(call checks_revision,scan-shift))
	$(call checks_cells,scan-shift)
	$(call checks_netlists,$(call checks_partitions,$(LEVEL)) $(LEVEL),scan-shift,$(CHECKS_BUILD)/scan/$(LEVEL))
	@$(call checks_used,$(LEVEL),$(CHECKS_BUILD)/scan/$(LEVEL)); \
	$(CHECKS_PYTHON) tests/scan/scan_shift.py --level $(LEVEL) --netlist $(CHECKS_BUILD)/scan/$(LEVEL)/$(LEVEL).v \
	  $(foreach part,$(call checks_partitions,$(LEVEL)),--partition $(CHECKS_BUILD)/scan/$(LEVEL)/$(part).v) \
	  $(if $(filter bvp_top,$(LEVEL)),--chain-clock 11=reg_clk $(CHECKS_TOP_ROUTES)) \
	  $${used:+--used-spares $$used} \
	  $(CHECKS_MACRO_SOURCES) $(CHECKS_LIBRARIES) --work $(CHECKS_BUILD)/scan/$(LEVEL)/run \
	  --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"

# A lane netlist with one flop cut out of chain 0: the trace must find the
# fork and the simulation must see the chain one flop short
CHECKS_FAULT_DIR := $(CHECKS_BUILD)/scan/fault

scan-shift-fault:
	$(call checks_cells,scan-shift-fault)
	$(call checks_netlists,bvp_lane,scan-shift-fault,$(CHECKS_FAULT_DIR)/good)
	@mkdir -p $(CHECKS_FAULT_DIR)/broken
	@$(CHECKS_PYTHON) tests/scan/break_chain.py --level bvp_lane --chain 0 --position 100 \
	  --netlist $(CHECKS_FAULT_DIR)/good/bvp_lane.v --out $(CHECKS_FAULT_DIR)/broken/bvp_lane.v \
	  || { echo "scan-shift-fault: FAIL (no broken netlist)"; exit 1; }
	@{ $(CHECKS_PYTHON) tests/scan/scan_shift.py --level bvp_lane --netlist $(CHECKS_FAULT_DIR)/broken/bvp_lane.v \
	  --reference $(CHECKS_FAULT_DIR)/good/bvp_lane.v $(CHECKS_MACRO_SOURCES) $(CHECKS_LIBRARIES) \
	  --work $(CHECKS_FAULT_DIR)/run --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"; \
	  echo $$? > $(CHECKS_FAULT_DIR)/status; } 2>&1 | tee $(CHECKS_FAULT_DIR)/check.log
	@test "$$(cat $(CHECKS_FAULT_DIR)/status)" = 1 || { echo "scan-shift-fault: FAIL (the check did not fail on the broken chain)"; exit 1; }
	@grep -q "bvp_lane chain 0: forks after" $(CHECKS_FAULT_DIR)/check.log || { echo "scan-shift-fault: FAIL (the trace missed the broken chain)"; exit 1; }
	@grep -q "chain 0 length [0-9]*: first defined output after" $(CHECKS_FAULT_DIR)/check.log || { echo "scan-shift-fault: FAIL (the simulation missed the short chain)"; exit 1; }
	@echo "scan-shift-fault: PASS (the check fails on the broken chain: the trace finds the fork and the shift arrives a cycle early)"

# The trace must fail on a lane whose first spare NAND is tied to a scan net,
# and on one without that NAND, and name it. A netlist holds no places, so a
# moved spare is left to the floorplan and ECO checks.
CHECKS_SPARE_DIR := $(CHECKS_BUILD)/scan/spares
CHECKS_SPARE_FAULTS := connected missing
checks_spare_message_connected := bvp_lane: spare_g01_nand2_1/A is on .*, not on the tie net of spare_g01
checks_spare_message_missing := bvp_lane: spare_g01_nand2_1 is missing

scan-shift-spares:
	$(call checks_cells,scan-shift-spares)
	@mkdir -p $(CHECKS_SPARE_DIR)
	@def=""; \
	for stage in $(CHECKS_STAGES); do \
	  if [ -z "$$def" ] && [ -f build/$(or $(CHECKS_DIR_bvp_lane),bvp_lane)/$$stage/bvp_lane.def ]; then \
	    def=build/$(or $(CHECKS_DIR_bvp_lane),bvp_lane)/$$stage/bvp_lane.def; fi; \
	done; \
	test -n "$$def" || { echo "scan-shift-spares: FAIL (no lane DEF under build/bvp_lane/ ($(CHECKS_STAGES)))"; exit 1; }; \
	for fault in $(CHECKS_SPARE_FAULTS); do \
	  echo "scan-shift-spares: $$fault spare in a copy of $$def"; \
	  $(CHECKS_PYTHON) flow/spares.py fault $$def $(CHECKS_SPARE_DIR)/$$fault.def --kind $$fault || exit 1; \
	  NETLIST_LEFS="$(CHECKS_LEFS)" NETLIST_DEF=$(CHECKS_SPARE_DIR)/$$fault.def NETLIST_OUT=$(CHECKS_SPARE_DIR)/$$fault.v \
	    $(CHECKS_OPENROAD) -no_splash -exit flow/write_netlist.tcl > $(CHECKS_SPARE_DIR)/$$fault.netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_SPARE_DIR)/$$fault.netlist.log; echo "scan-shift-spares: FAIL (no netlist)"; exit 1; }; \
	  $(CHECKS_PYTHON) tests/scan/scan_shift.py --level bvp_lane --netlist $(CHECKS_SPARE_DIR)/$$fault.v \
	    $(CHECKS_MACRO_SOURCES) $(CHECKS_LIBRARIES) --work $(CHECKS_SPARE_DIR)/$$fault --timeout $(CHECKS_TIMEOUT) \
	    --simulator "$(CHECKS_SIMULATOR)" > $(CHECKS_SPARE_DIR)/$$fault.log 2>&1 \
	    && { echo "scan-shift-spares: FAIL (the check passed a $$fault spare)"; exit 1; }; \
	  grep "spare cells\|FAIL" $(CHECKS_SPARE_DIR)/$$fault.log; \
	done
	@grep -q "trace: $(checks_spare_message_connected)" $(CHECKS_SPARE_DIR)/connected.log \
	  || { echo "scan-shift-spares: FAIL (the trace missed the connected spare)"; exit 1; }
	@grep -q "trace: $(checks_spare_message_missing)" $(CHECKS_SPARE_DIR)/missing.log \
	  || { echo "scan-shift-spares: FAIL (the trace missed the missing spare)"; exit 1; }
	@echo "scan-shift-spares: PASS (the check fails on the connected and on the missing spare)"

# The trace of the metal-only top must fail when its list of used spares
# lacks the first entry, and name that spare. With the whole list the check
# must pass, so that the missing entry alone makes the difference.
CHECKS_USED_DIR := $(CHECKS_BUILD)/scan/used-negative

scan-shift-used-negative:
	$(call checks_revision,scan-shift-used-negative)
	$(call checks_cells,scan-shift-used-negative)
	$(call checks_netlists,bvp_lane bvp_row_builder bvp_top,scan-shift-used-negative,$(CHECKS_USED_DIR))
	@$(call checks_used,bvp_top,$(CHECKS_USED_DIR)); \
	case $$def in */metal/bvp_top.def) ;; \
	  *) echo "scan-shift-used-negative: FAIL (the top's DEF $$def is no metal-only layout)"; exit 1 ;; esac; \
	test -f $$used || { echo "scan-shift-used-negative: FAIL (no list of used spares $$used)"; exit 1; }; \
	first=$$(awk '$$1 !~ /^#/ && NF { print $$1; exit }' $$used); \
	test -n "$$first" || { echo "scan-shift-used-negative: FAIL ($$used names no spare)"; exit 1; }; \
	awk '!removed && $$1 !~ /^#/ && NF { removed = 1; next } { print }' $$used > $(CHECKS_USED_DIR)/short.txt; \
	for name in whole short; do \
	  if [ $$name = whole ]; then list=$$used; else list=$(CHECKS_USED_DIR)/short.txt; fi; \
	  echo "scan-shift-used-negative: trace and shift with $$list"; \
	  $(CHECKS_PYTHON) tests/scan/scan_shift.py --level bvp_top --netlist $(CHECKS_USED_DIR)/bvp_top.v \
	    --partition $(CHECKS_USED_DIR)/bvp_lane.v --partition $(CHECKS_USED_DIR)/bvp_row_builder.v \
	    --chain-clock 11=reg_clk $(CHECKS_TOP_ROUTES) --used-spares $$list \
	    $(CHECKS_MACRO_SOURCES) $(CHECKS_LIBRARIES) --work $(CHECKS_USED_DIR)/$$name --timeout $(CHECKS_TIMEOUT) \
	    --simulator "$(CHECKS_SIMULATOR)" > $(CHECKS_USED_DIR)/$$name.log 2>&1; \
	  echo $$? > $(CHECKS_USED_DIR)/$$name.status; \
	  grep "spare\|PASS\|FAIL" $(CHECKS_USED_DIR)/$$name.log; \
	done; \
	test "$$(cat $(CHECKS_USED_DIR)/whole.status)" = 0 \
	  || { echo "scan-shift-used-negative: FAIL (the check fails with the whole list)"; exit 1; }; \
	test "$$(cat $(CHECKS_USED_DIR)/short.status)" = 1 \
	  || { echo "scan-shift-used-negative: FAIL (the check passed without $$first in the list)"; exit 1; }; \
	grep -q "trace: bvp_top: $$first[/ ]" $(CHECKS_USED_DIR)/short.log \
	  || { echo "scan-shift-used-negative: FAIL (the trace named no problem of $$first)"; exit 1; }; \
	echo "scan-shift-used-negative: PASS (the trace fails on $$first once the list leaves it out)"
