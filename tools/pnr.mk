# Place and route of each level with the ORFS flow on laypnr

PNR_LEVELS := bvp_lane bvp_row_builder bvp_top
PNR_THREADS ?= 6
PNR_ROOT := $(abspath .)
PNR_BUILD := $(PNR_ROOT)/build
PNR_FLOW_HOME ?= /opt/orfs/flow
PNR_OPENROAD ?= /usr/local/bin/laypnr
PNR_PICTURE_TOOL ?= openroad
PNR_PYTHON ?= python3

PNR_PARTITION_LIBS = $(foreach p,bvp_lane bvp_row_builder,$(foreach c,slow fast,$(c) $(PNR_BUILD)/$(p)/views/$(p)_$(c).lib))
PNR_PARTITION_LIBS_ALL = $(foreach p,bvp_lane bvp_row_builder,$(foreach c,slow fast typical,$(c) $(PNR_BUILD)/$(p)/views/$(p)_$(c).lib))
PNR_PARTITION_LEFS = $(PNR_BUILD)/bvp_lane/views/bvp_lane.lef $(PNR_BUILD)/bvp_row_builder/views/bvp_row_builder.lef

# Inputs of a level: the synthesized netlist and the functional constraints
pnr_netlist = $(or $(PNR_NETLIST_$(1)),$(PNR_BUILD)/$(1)/synth/$(1).v)
pnr_sdc = $(or $(PNR_SDC_$(1)),$(PNR_ROOT)/constraints/$(1).func.sdc)
pnr_work = $(PNR_BUILD)/pnr/$(1)
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(or $(2),base)
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/$(or $(2),base)

# The clock tree, routing and GDS run in a flow variant of their own, so that
# a placement run (as CI makes) never touches the routed databases
PNR_ROUTED := routed

# ORFS on laypnr, with the synthesis step skipped: the netlist is copied in
# and make is told that 1_2_yosys.v and .sdc are up to date. Arguments: level,
# ORFS target, flow variant.
define pnr_orfs
	$(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
	  FLOW_HOME=$(PNR_FLOW_HOME) WORK_HOME=$(call pnr_work,$(1)) FLOW_VARIANT=$(or $(3),base) \
	  OPENROAD_EXE=$(PNR_OPENROAD) NUM_CORES=$(PNR_THREADS) \
	  BVP_FLOW=$(PNR_ROOT)/flow BVP_BUILD=$(PNR_BUILD) \
	  BVP_NETLIST=$(call pnr_netlist,$(1)) BVP_SDC=$(call pnr_sdc,$(1)) \
	  SCAN_ENABLE_FREE=1 $(if $(filter bvp_top,$(1)),PNR_TOOL_TCL=$(PNR_ROOT)/tools/pnr_settings.tcl) \
	  -o $(call pnr_results,$(1),$(3))/1_2_yosys.v -o $(call pnr_results,$(1),$(3))/1_2_yosys.sdc \
	  $(2)
endef

# Save a stage's database as DEF (OpenROAD cannot read laypnr's .odb)
define pnr_def
	mkdir -p $(PNR_BUILD)/$(1)/$(3)
	PNR_IN=$(call pnr_results,$(1),$(4))/$(2).odb PNR_OUT=$(PNR_BUILD)/$(1)/$(3)/$(1).def \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/write_def.tcl \
	  > $(PNR_BUILD)/$(1)/$(3)/write_def.log 2>&1
endef

# Timing, area and utilization of a saved stage. Arguments: level, database,
# stage, flow variant and, for the shift mode, shift.
pnr_report_dir = $(PNR_BUILD)/$(1)/$(2)$(if $(3),/$(3))

define pnr_report
	mkdir -p $(call pnr_report_dir,$(1),$(3),$(5))
	PNR_IN=$(call pnr_results,$(1),$(4))/$(2).odb PNR_STAGE=$(3) \
	  PNR_SDC=$(if $(filter shift,$(5)),$(PNR_ROOT)/constraints/$(1).shift.sdc,$(call pnr_sdc,$(1))) \
	  PNR_SPEF=$(call pnr_results,$(1),$(4))/6_final.spef \
	  PNR_LEVEL=$(1) PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 SCAN_ENABLE_FREE=0 \
	  PNR_EXTRA_LIBS="$(if $(filter bvp_top,$(1)),$(PNR_PARTITION_LIBS))" \
	  PNR_BLOCK_SINKS="$(if $(filter bvp_top,$(1)),bvp_lane bvp_row_builder)" \
	  PNR_VIEW_DIRS="$(PNR_BUILD)/bvp_lane/views $(PNR_BUILD)/bvp_row_builder/views" \
	  PNR_CLOCK=$(call pnr_report_dir,$(1),$(3),$(5))/$(1).clock.txt \
	  PNR_REPORT=$(call pnr_report_dir,$(1),$(3),$(5))/$(1).report.txt \
	  PNR_PATHS=$(call pnr_report_dir,$(1),$(3),$(5))/$(1).paths.txt \
	  PNR_HOLD_PATHS=$(call pnr_report_dir,$(1),$(3),$(5))/$(1).hold_paths.txt \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/report_stage.tcl \
	  > $(call pnr_report_dir,$(1),$(3),$(5))/report.log 2>&1
	cat $(call pnr_report_dir,$(1),$(3),$(5))/$(1).report.txt
endef

# Picture of a saved stage from its DEF, drawn fine and then shrunk
define pnr_picture
	mkdir -p $(PNR_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_BUILD)/$(1)/$(2)/$(1).def \
	  PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 PNR_EXTRA_LEFS="$(3)" \
	  PNR_IMAGE=$(PNR_BUILD)/$(1)/$(2)/$(1).png \
	  $(PNR_PICTURE_TOOL) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $(PNR_BUILD)/$(1)/$(2)/picture.log 2>&1
	convert $(PNR_BUILD)/$(1)/$(2)/$(1).png -resize 800x -colors 32 $(PNR_ROOT)/doc/images/$(1)_$(2).png
endef

.PHONY: pnr-floorplan $(addprefix place-,$(PNR_LEVELS)) $(addprefix cts-,$(PNR_LEVELS)) \
        $(addprefix grt-,$(PNR_LEVELS)) $(addprefix route-,$(PNR_LEVELS)) $(addprefix final-,$(PNR_LEVELS)) \
        $(addprefix picture-,$(PNR_LEVELS)) $(addprefix views-,$(PNR_LEVELS)) $(addprefix report-final-,$(PNR_LEVELS)) \
        check-floorplan check-floorplan-all \
        check-floorplan-negative pnr-partition-views pnr-partition-gds $(addprefix pnr-inputs-,$(PNR_LEVELS)) \
        $(addprefix pnr-routed-inputs-,$(PNR_LEVELS))

# Floorplan Tcl of every level, which depends on all three netlists
pnr-floorplan: $(call pnr_netlist,bvp_lane) $(call pnr_netlist,bvp_row_builder) $(call pnr_netlist,bvp_top)
	$(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py --build $(PNR_BUILD) \
	  --lane $(call pnr_netlist,bvp_lane) \
	  --row-builder $(call pnr_netlist,bvp_row_builder) \
	  --top $(call pnr_netlist,bvp_top)

# Copy the netlist and constraints in only when they changed, so that the
# flow restarts from the first stage that they feed. A change of the level's
# settings, of a hook or, at the top, of a partition's views starts it from
# the beginning too.
PNR_SETTINGS = $(PNR_ROOT)/flow/common.mk $(wildcard $(PNR_ROOT)/flow/hooks/*.tcl) $(PNR_ROOT)/flow/clock_procs.tcl \
               $(PNR_ROOT)/tools/pnr_settings.tcl

define pnr_input_rules
$(call pnr_results,$(1),$(2))/1_2_yosys.v: $(call pnr_netlist,$(1)) $(PNR_ROOT)/flow/$(1)/config.mk $(PNR_SETTINGS) \
  $(if $(filter bvp_top,$(1)),$(wildcard $(PNR_PARTITION_LEFS) $(filter-out slow fast typical,$(PNR_PARTITION_LIBS_ALL))))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(dir $$@)1_synth.odb

$(call pnr_results,$(1),$(2))/1_2_yosys.sdc: $(call pnr_sdc,$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(dir $$@)1_synth.odb
endef

# Partition views that the top reads, and the GDS that its merge takes in
PNR_PARTITION_GDS = $(PNR_BUILD)/bvp_lane/final/bvp_lane.gds $(PNR_BUILD)/bvp_row_builder/final/bvp_row_builder.gds

define pnr_level_rules
$(call pnr_input_rules,$(1),base)
$(call pnr_input_rules,$(1),$(PNR_ROUTED))

pnr-inputs-$(1): pnr-floorplan $(call pnr_results,$(1))/1_2_yosys.v $(call pnr_results,$(1))/1_2_yosys.sdc

pnr-routed-inputs-$(1): pnr-floorplan \
  $(call pnr_results,$(1),$(PNR_ROUTED))/1_2_yosys.v $(call pnr_results,$(1),$(PNR_ROUTED))/1_2_yosys.sdc

place-$(1): pnr-inputs-$(1) $(if $(filter bvp_top,$(1)),pnr-partition-views)
	mkdir -p $(PNR_BUILD)/$(1)/place $(PNR_BUILD)/pnr
	date +%s > $(PNR_BUILD)/$(1)/place/start
	$(call pnr_orfs,$(1),place)
	echo $$$$(( $$$$(date +%s) - $$$$(cat $(PNR_BUILD)/$(1)/place/start) )) > $(PNR_BUILD)/$(1)/place/seconds
	$(call pnr_def,$(1),3_place,place)
	$(call pnr_report,$(1),3_place,place)

cts-$(1): pnr-routed-inputs-$(1) $(if $(filter bvp_top,$(1)),pnr-partition-views)
	$(call pnr_orfs,$(1),cts,$(PNR_ROUTED))
	$(call pnr_def,$(1),4_cts,cts,$(PNR_ROUTED))
	$(call pnr_report,$(1),4_cts,cts,$(PNR_ROUTED))

# Global route alone, to judge a floorplan by its congestion
grt-$(1): pnr-routed-inputs-$(1) $(if $(filter bvp_top,$(1)),pnr-partition-views)
	$(call pnr_orfs,$(1),grt,$(PNR_ROUTED))
	grep -A12 "Final congestion report" $(call pnr_work,$(1))/logs/asap7/$(1)/$(PNR_ROUTED)/5_1_grt.log | tail -11

route-$(1): pnr-routed-inputs-$(1) $(if $(filter bvp_top,$(1)),pnr-partition-views)
	$(call pnr_orfs,$(1),route,$(PNR_ROUTED))
	$(call pnr_def,$(1),5_route,route,$(PNR_ROUTED))
	$(call pnr_report,$(1),5_route,route,$(PNR_ROUTED))

# Everything of a level through GDS, then its views: the final database,
# DEF, GDS, netlist, parasitics and constraints are copied out of the flow's
# folder, and the views and hand-off read only these copies
final-$(1): pnr-routed-inputs-$(1) $(if $(filter bvp_top,$(1)),pnr-partition-views pnr-partition-gds)
	mkdir -p $(PNR_BUILD)/$(1)/final
	date +%s > $(PNR_BUILD)/$(1)/final/start
	$(call pnr_orfs,$(1),finish,$(PNR_ROUTED))
	echo $$$$(( $$$$(date +%s) - $$$$(cat $(PNR_BUILD)/$(1)/final/start) )) > $(PNR_BUILD)/$(1)/final/seconds
	$(call pnr_def,$(1),6_final,final,$(PNR_ROUTED))
	for suffix in odb gds spef v sdc; do \
	  cp $(call pnr_results,$(1),$(PNR_ROUTED))/6_final.$$$$suffix $(PNR_BUILD)/$(1)/final/$(1).$$$$suffix || exit 1; \
	done
	$(call pnr_report,$(1),6_final,final,$(PNR_ROUTED))
	$(call pnr_report,$(1),6_final,final,$(PNR_ROUTED),shift)
	drc=$(call pnr_reports,$(1),$(PNR_ROUTED))/5_route_drc.rpt; \
	test -f $$$$drc || { echo "final-$(1): no router report $$$$drc"; exit 1; }; \
	echo "router_violations $$$$(grep -c '^ *violation type' $$$$drc)" | tee -a $(PNR_BUILD)/$(1)/final/$(1).report.txt
	echo "seconds $$$$(cat $(PNR_BUILD)/$(1)/final/seconds)" | tee -a $(PNR_BUILD)/$(1)/final/$(1).report.txt
	$(MAKE) --no-print-directory views-$(1)

# Reports of the final stage in both modes, without a new layout
report-final-$(1):
	$(call pnr_report,$(1),6_final,final,$(PNR_ROUTED))
	$(call pnr_report,$(1),6_final,final,$(PNR_ROUTED),shift)

# Pictures of the placed and the final layout, where they exist
picture-$(1):
	for stage in place final; do \
	  if [ -f $(PNR_BUILD)/$(1)/$$$$stage/$(1).def ]; then \
	    $(MAKE) --no-print-directory picture-$(1)-$$$$stage || exit 1; \
	  fi; \
	done

picture-$(1)-%:
	$$(call pnr_picture,$(1),$$*,$(if $(filter bvp_top,$(1)),$(PNR_PARTITION_LEFS)))

# Abstract and timing views of a level from its final copy, one corner a
# session. A partition that is not yet routed gets views from its placement,
# so that the top can start early.
views-$(1):
	mkdir -p $(PNR_BUILD)/$(1)/views
	grep -v set_driving_cell $(call pnr_sdc,$(1)) > $(PNR_BUILD)/$(1)/views/$(1).views.sdc
	if [ -f $(PNR_BUILD)/$(1)/final/$(1).odb ]; then \
	  database=$(PNR_BUILD)/$(1)/final/$(1).odb; stage=final; \
	else \
	  database=$(call pnr_results,$(1))/3_place.odb; stage=place; \
	fi; \
	echo "views-$(1): from $$$$database"; \
	for corner in slow fast typical; do \
	  PNR_IN=$$$$database PNR_STAGE=$$$$stage PNR_CORNER=$$$$corner \
	  PNR_SPEF=$(PNR_BUILD)/$(1)/final/$(1).spef \
	  PNR_SDC=$(PNR_BUILD)/$(1)/views/$(1).views.sdc PNR_LEVEL=$(1) SCAN_ENABLE_FREE=1 \
	  PNR_EXTRA_LIBS="$(if $(filter bvp_top,$(1)),$(PNR_PARTITION_LIBS_ALL))" \
	  PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 PNR_OUT_DIR=$(PNR_BUILD)/$(1)/views \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/write_views.tcl \
	  > $(PNR_BUILD)/$(1)/views/$$$$corner.log 2>&1 || { tail -5 $(PNR_BUILD)/$(1)/views/$$$$corner.log; exit 1; }; \
	  grep "^clock insertion" $(PNR_BUILD)/$(1)/views/$$$$corner.log || true; \
	done
	ls -l $(PNR_BUILD)/$(1)/views
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

# Clock-pin slew of a level at the typical corner, after the clock tree
# (SLEW_STAGE=cts), global route (SLEW_STAGE=route) or from the final copy and its
# parasitics (SLEW_STAGE=final)
SLEW_STAGE ?= cts
pnr_slew_db = $(if $(filter final,$(SLEW_STAGE)),$(PNR_BUILD)/$(1)/final/$(1).odb,$(call pnr_results,$(1),$(PNR_ROUTED))/$(if $(filter route,$(SLEW_STAGE)),5_route,4_cts).odb)

.PHONY: $(addprefix clock-slew-,$(PNR_LEVELS))
$(addprefix clock-slew-,$(PNR_LEVELS)): clock-slew-%:
	mkdir -p $(PNR_BUILD)/$*/$(SLEW_STAGE)
	PNR_IN=$(call pnr_slew_db,$*) PNR_STAGE=$(SLEW_STAGE) PNR_SDC=$(call pnr_sdc,$*) \
	  PNR_SPEF=$(PNR_BUILD)/$*/final/$*.spef PNR_LEVEL=$* SCAN_ENABLE_FREE=0 \
	  PNR_EXTRA_LIBS="$(if $(filter bvp_top,$*),$(PNR_PARTITION_LIBS_ALL))" \
	  PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 PNR_CLOCK_SLEW=$(PNR_BUILD)/$*/$(SLEW_STAGE)/$*.clock_slew.txt \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/clock_slew.tcl \
	  > $(PNR_BUILD)/$*/$(SLEW_STAGE)/clock_slew.log 2>&1 || { tail -5 $(PNR_BUILD)/$*/$(SLEW_STAGE)/clock_slew.log; exit 1; }
	cat $(PNR_BUILD)/$*/$(SLEW_STAGE)/$*.clock_slew.txt

# Floorplan and scan check of the placed levels
PNR_CHECK_LEFS = $(foreach lef,$(PNR_PARTITION_LEFS),--lef $(lef))

check-floorplan-%:
	$(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py $* $(PNR_BUILD)/$*/place/$*.def \
	  --config $(PNR_ROOT)/flow/$*/config.mk $(if $(filter bvp_top,$*),$(PNR_CHECK_LEFS))

# The lane is the level that CI places; check-floorplan-all takes every level
check-floorplan: check-floorplan-bvp_lane check-floorplan-negative

check-floorplan-all: $(addprefix check-floorplan-,$(PNR_LEVELS)) check-floorplan-negative

# The top needs both partitions' views, from their own latest stage, and
# their GDS for the merge
pnr-partition-views:
	@for view in $(PNR_PARTITION_LEFS) $(filter-out slow fast typical,$(PNR_PARTITION_LIBS_ALL)); do \
	  test -f $$view || { echo "pnr: missing partition view $$view (make views-bvp_lane views-bvp_row_builder)"; exit 1; }; \
	done

pnr-partition-gds:
	@for gds in $(PNR_PARTITION_GDS); do \
	  test -f $$gds || { echo "pnr: missing partition GDS $$gds (make final-bvp_lane final-bvp_row_builder)"; exit 1; }; \
	done

# The check must fail on a lane whose first register file is turned a
# quarter, and name the macro's orientation as the reason
check-floorplan-negative:
	mkdir -p $(PNR_BUILD)/pnr/negative
	awk '!done && /fakeregfile_128x64 .*\+ (FIXED|FIRM|PLACED)/ { sub(/\) (N|FN|S|FS) ;/, ") E ;"); done = 1 } { print }' \
	  $(PNR_BUILD)/bvp_lane/place/bvp_lane.def > $(PNR_BUILD)/pnr/negative/rotated_macro.def
	if $(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py bvp_lane $(PNR_BUILD)/pnr/negative/rotated_macro.def \
	    --config $(PNR_ROOT)/flow/bvp_lane/config.mk > $(PNR_BUILD)/pnr/negative/rotated_macro.log; then \
	  echo "check-floorplan-negative: the check passed a rotated macro"; exit 1; fi
	grep "FAIL macro .* unrotated, orientation E" $(PNR_BUILD)/pnr/negative/rotated_macro.log
	echo "check-floorplan-negative: the rotated macro was caught"

# Paths within 50 ps of failing after placement, the clock tree and
# routing, and the hold misses of the routed levels, for the RTL and
# constraint owners
.PHONY: long-paths
long-paths:
	mkdir -p $(PNR_BUILD)/pnr
	for level in $(PNR_LEVELS); do \
	  for stage in place cts final; do \
	    if [ ! -f $(PNR_BUILD)/$$level/$$stage/$$level.paths.txt ]; then \
	      echo "== $$level after $$stage: not run"; echo; continue; \
	    fi; \
	    echo "== $$level after $$stage, 1.25 ns, slow corner, functional mode"; \
	    cat $(PNR_BUILD)/$$level/$$stage/$$level.paths.txt; \
	    echo; \
	    if [ -f $(PNR_BUILD)/$$level/$$stage/$$level.hold_paths.txt ]; then \
	      echo "== $$level after $$stage, hold misses"; \
	      cat $(PNR_BUILD)/$$level/$$stage/$$level.hold_paths.txt; \
	      echo; \
	    fi; \
	  done; \
	done > $(PNR_BUILD)/pnr/long_paths.txt
	cat $(PNR_BUILD)/pnr/long_paths.txt

# Feed points of the top's supply on its M7 straps, for the [power] sources
# of the sign-off configuration
.PHONY: pnr-feed-points
pnr-feed-points:
	$(PNR_PYTHON) $(PNR_ROOT)/flow/feed_points.py $(PNR_BUILD)/bvp_top/final/bvp_top.def \
	  > $(PNR_BUILD)/bvp_top/final/feed_points.toml
	cat $(PNR_BUILD)/bvp_top/final/feed_points.toml

# Hand-off views of every level: abstract, timing views at three corners,
# GDS, netlist, parasitics and DEF, rebuilt from synthesis where the RTL
# changed. The partitions go first, since the top is laid out against them.
PNR_HANDOFF = $(PNR_BUILD)/handoff

.PHONY: handoff handoff-collect
handoff:
	$(MAKE) --no-print-directory final-bvp_lane
	$(MAKE) --no-print-directory final-bvp_row_builder
	$(MAKE) --no-print-directory final-bvp_top
	$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	for level in $(PNR_LEVELS); do \
	  mkdir -p $(PNR_HANDOFF)/$$level; \
	  for file in views/$$level.lef views/$${level}_slow.lib views/$${level}_fast.lib views/$${level}_typical.lib \
	              final/$$level.gds final/$$level.v final/$$level.spef final/$$level.def; do \
	    test -s $(PNR_BUILD)/$$level/$$file || { echo "handoff: FAIL ($(PNR_BUILD)/$$level/$$file is missing)"; exit 1; }; \
	    cp $(PNR_BUILD)/$$level/$$file $(PNR_HANDOFF)/$$level/; \
	  done; \
	  echo "handoff: $$level, $$(ls $(PNR_HANDOFF)/$$level | wc -l) files"; \
	done
	ls -l $(PNR_HANDOFF)/*
