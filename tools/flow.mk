# Synthesis, equivalence and sign-off steps of every level

LEVELS := bvp_lane bvp_row_builder bvp_top
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
SIGNOFF_CORES ?= 4
SIGNOFF_RUN_FLAGS ?= --record
EQUIV_WALL_SECONDS ?= 1800
QUICK_CHECKS ?= lock,design,bench,coverage,mutants

# Libraries of the slow corner, macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS_bvp_lane := fakeregfile_128x64 fakeregfile_64x64
MACROS_bvp_row_builder := fakeram_256x128
MACROS_bvp_top :=
BOXES_bvp_top := bvp_lane bvp_row_builder
CLOCKS_bvp_top := clk reg_clk
level_libs = $(SLOW_LIBS) $(foreach macro,$(MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib)
level_clocks = $(or $(CLOCKS_$(1)),clk)
# An x of the RTL is free in the proofs, but where a level reads an array
# past its last entry: the lane's 28-entry descriptor queue has a 5-bit read
# pointer, whose values 28 to 31 reset never reaches, and the RTL reads x
# there, which the synthesized read mux gives a value
EQUIV_GOLDEN_X_bvp_lane := dont_care
equiv_golden_x = $(or $(EQUIV_GOLDEN_X_$(1)),free)

# LEF views for reading a placed DEF back
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
level_lefs = $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(ASAP7_LEF_DIR)/$(macro).lef) \
  $(foreach box,$(BOXES_$(1)),build/$(box)/views/$(box).lef)

# RTL of every level, without the behavioural macro models
RTL_LISTS := $(wildcard rtl/top.f rtl/lane.f rtl/row_builder.f)
RTL_SOURCES := $(sort $(filter-out rtl/macros/%,$(shell cat $(RTL_LISTS) 2>/dev/null | grep -v '^ *\#')))

comma := ,
yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: tools-check synth synth-check synth-record equiv early quick $(addprefix synth-,$(LEVELS)) \
        $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-placed-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix early-placed-,$(LEVELS)) \
        $(addprefix layout-,$(LEVELS)) $(addprefix quick-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

# Check that every tool of the flow is installed
tools-check:
	@for tool in $(GATESYN) $(EQCHECK) $(SIGNOFF) laypnr openroad python3; do \
	  command -v $$tool > /dev/null || { echo "tools-check: FAIL ($$tool is not installed)"; exit 1; }; \
	  echo "tools-check: $$tool is $$(command -v $$tool)"; \
	done
	@test -d $(ASAP7_LIB_DIR) || { echo "tools-check: FAIL (no ASAP7 libraries in $(ASAP7_LIB_DIR))"; exit 1; }

define level_rules
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc $(RTL_LISTS) $(RTL_SOURCES)
	@mkdir -p build/$(1)/synth
	@echo "synth-$(1): synthesizing at the slow corner"
	@$(GATESYN) tools/synth.tcl $(1) $(SYNTH_THREADS) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth/synth.log; echo "synth-$(1): FAIL"; exit 1; }
	@grep -h "FLOW-04[02]\|^synthesis of" build/$(1)/synth/synth.log

# Prove the synthesized netlist equal to the RTL. The checker refuses inputs
# reached through a link or lying in its working folder, so it runs in the
# real folder with its inputs one folder below.
equiv-$(1): build/$(1)/synth/$(1).v
	@rm -rf build/$(1)/equiv
	@mkdir -p build/$(1)/equiv/in build/$(1)/equiv/out
	@echo "equiv-$(1): writing the reference"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call level_libs,$(1))) $(addprefix --blackbox ,$(BOXES_$(1))) \
	  --findings build/$(1)/equiv/in/findings.txt -o build/$(1)/equiv/in/reference.v $(RTL_SOURCES) \
	  > build/$(1)/equiv/out/reference.log 2>&1 \
	  || { tail -20 build/$(1)/equiv/out/reference.log; echo "equiv-$(1): FAIL (no reference)"; exit 1; }
	@cp $(or $(EQUIV_NETLIST_$(1)),build/$(1)/synth/$(1).v) build/$(1)/equiv/in/netlist.v
	@cp -r build/$(1)/synth/stages build/$(1)/equiv/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call yaml_list,$(call level_libs,$(1)))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(call equiv_golden_x,$(1))"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(call level_clocks,$(1)))"; \
	   $(if $(CLOCKS_$(1)),echo "control_rule: off";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > build/$(1)/equiv/job.yaml
	@echo "equiv-$(1): proving the netlist against the RTL"
	@cd build/$(1)/equiv && cd -P . && $(EQCHECK) --config job.yaml > out/stdout.txt 2>&1; \
	  status=$$$$?; grep -h "Verdict\|why" out/stdout.txt | tail -3; \
	  if [ $$$$status -ne 0 ]; then echo "equiv-$(1): FAIL (exit $$$$status)"; exit 1; fi
	@echo "equiv-$(1): PASS"

# Prove the placed netlist equal to the RTL in functional mode: scan_en is
# held at 0 and the scan outputs, which the chains rewire, are left out of
# both designs
equiv-placed-$(1):
	@rm -rf build/$(1)/equiv_placed
	@mkdir -p build/$(1)/equiv_placed/in build/$(1)/equiv_placed/out
	@test -f build/$(1)/place/$(1).def || { echo "equiv-placed-$(1): FAIL (no build/$(1)/place/$(1).def)"; exit 1; }
	@echo "equiv-placed-$(1): writing the netlist of build/$(1)/place/$(1).def"
	@NETLIST_LEFS="$(call level_lefs,$(1))" NETLIST_DEF=build/$(1)/place/$(1).def \
	  NETLIST_OUT=build/$(1)/equiv_placed/out/placed.v \
	  openroad -exit -no_splash tools/def_netlist.tcl > build/$(1)/equiv_placed/out/netlist.log 2>&1 \
	  || { tail -5 build/$(1)/equiv_placed/out/netlist.log; echo "equiv-placed-$(1): FAIL (no netlist)"; exit 1; }
	@python3 tools/drop_outputs.py build/$(1)/equiv_placed/out/placed.v build/$(1)/equiv_placed/in/netlist.v \
	  --top $(1) --port scan_out
	@echo "equiv-placed-$(1): writing the reference"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call level_libs,$(1))) $(addprefix --blackbox ,$(BOXES_$(1))) \
	  --remove-port scan_out -o build/$(1)/equiv_placed/in/reference.v $(RTL_SOURCES) \
	  > build/$(1)/equiv_placed/out/reference.log 2>&1 \
	  || { tail -20 build/$(1)/equiv_placed/out/reference.log; echo "equiv-placed-$(1): FAIL (no reference)"; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call yaml_list,$(call level_libs,$(1)))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(call equiv_golden_x,$(1))"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(call level_clocks,$(1)))"; \
	   $(if $(CLOCKS_$(1)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > build/$(1)/equiv_placed/job.yaml
	@echo "equiv-placed-$(1): proving the placed netlist against the RTL"
	@cd build/$(1)/equiv_placed && cd -P . && $(EQCHECK) --config job.yaml > out/stdout.txt 2>&1; \
	  status=$$$$?; grep -h "Verdict\|Found difference" out/stdout.txt | tail -3; \
	  if [ $$$$status -ne 0 ]; then echo "equiv-placed-$(1): FAIL (exit $$$$status)"; exit 1; fi
	@echo "equiv-placed-$(1): PASS"

# Constraints and taps on the synthesized netlist, or on a layout given as
# EARLY_DB_<level>
early-$(1): build/$(1)/synth/$(1).v
	@echo "early-$(1): sign-off constraint checks on $(or $(EARLY_DB_$(1)),build/$(1)/synth/$(1).v)"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --early $(or $(EARLY_DB_$(1)),build/$(1)/synth/$(1).v) \
	  > build/$(1)/early.log 2>&1; status=$$$$?; grep -v "^note:" build/$(1)/early.log | tail -12; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^SIGNOFF PARTIAL" build/$(1)/early.log; then \
	    echo "early-$(1): FAIL"; exit 1; fi

early-placed-$(1):
	@$(MAKE) --no-print-directory early-$(1) EARLY_DB_$(1)=build/$(1)/place/$(1).def

# Placement, supply grid and macro checks of the placed layout
layout-$(1):
	@echo "layout-$(1): sign-off placement, grid and macro checks on build/$(1)/place/$(1).def"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) -D stage=place --only placement,grid,macros \
	  --out build/signoff/$(1).layout > build/$(1)/layout.log 2>&1; status=$$$$?; \
	  grep -v "^note:" build/$(1)/layout.log | tail -12; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^SIGNOFF PARTIAL" build/$(1)/layout.log; then \
	    echo "layout-$(1): FAIL"; exit 1; fi

# Lock, design, bench, coverage and mutant checks, which need the sources alone
quick-$(1):
	@echo "quick-$(1): sign-off $(QUICK_CHECKS) checks"
	@mkdir -p build/$(1)
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --only $(QUICK_CHECKS) \
	  --out build/signoff/$(1).quick > build/$(1)/quick.log 2>&1; status=$$$$?; \
	  grep -v "^note:" build/$(1)/quick.log | tail -12; \
	  if [ $$$$status -ne 0 ]; then echo "quick-$(1): FAIL"; exit 1; fi

# The whole sign-off of a level, in the folder that the cross-level checks
# read, with its figures written to the run table
signoff-$(1):
	@echo "signoff-$(1): full sign-off"
	@mkdir -p build/$(1)
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1).full $(SIGNOFF_RUN_FLAGS) \
	  > build/$(1)/signoff.log 2>&1; status=$$$$?; \
	  grep -v "^note:" build/$(1)/signoff.log | tail -40; \
	  if [ $$$$status -ne 0 ]; then echo "signoff-$(1): FAIL"; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# Check every netlist against the rules of the specification and the layout
# flow: SLVT at most 25% of the cells, no DFFHQx4, and a clock in reach
SLVT_LIMIT_PCT ?= 25

synth-check: synth
	@failed=0; for level in $(LEVELS); do \
	  share=$$(awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "slvt_pct") column = i } \
	                        NR == 2 { print $$column }' build/$$level/synth/summary.tsv); \
	  if [ -z "$$share" ]; then echo "synth-check: $$level FAIL (no SLVT share in summary.tsv)"; failed=1; \
	  elif awk "BEGIN { exit !($$share > $(SLVT_LIMIT_PCT)) }"; then \
	    echo "synth-check: $$level FAIL (SLVT $$share% over $(SLVT_LIMIT_PCT)%)"; failed=1; \
	  else echo "synth-check: $$level SLVT $$share% of the cells"; fi; \
	  if grep -q "DFFHQx4" build/$$level/synth/$$level.v; then \
	    echo "synth-check: $$level FAIL (DFFHQx4 in the netlist)"; failed=1; fi; \
	  if grep -q "FLOW-042" build/$$level/synth/synth.log; then \
	    echo "synth-check: $$level FAIL (clock out of reach, see build/synth/long_paths.txt)"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "synth-check: FAIL"; exit 1; fi; echo "synth-check: PASS"
equiv: $(addprefix equiv-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
quick: $(addprefix quick-,$(LEVELS))

# Add the synthesis figures to the run table, and collect the slack notes of
# every level, with the latest path where the estimate misses the clock
SYNTH_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints tools/synth.tcl || echo -dirty)
SYNTH_RUN ?= synth-$(SYNTH_COMMIT)

synth-record: synth
	@test -f runs/synth.csv || { echo "# Written by 'make synth-record' from build/<level>/synth/summary.tsv"; \
	   echo "run,commit,$$(head -1 build/bvp_lane/synth/summary.tsv | tr '\t' ',')"; } > runs/synth.csv
	@for level in $(LEVELS); do \
	   echo "$(SYNTH_RUN),$(SYNTH_COMMIT),$$(tail -1 build/$$level/synth/summary.tsv | tr '\t' ',')"; \
	 done >> runs/synth.csv
	@mkdir -p build/synth
	@for level in $(LEVELS); do \
	   echo "$$level"; grep -h "FLOW-04[0126]" build/$$level/synth/synth.log; echo; \
	 done > build/synth/long_paths.txt
	@tail -4 runs/synth.csv
