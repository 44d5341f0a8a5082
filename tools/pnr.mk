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
# Files that a level's constraints source from their own folder, such as a
# partition's hold budgets: every copy of the constraints needs them beside it
SDC_SOURCED = sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' | sort -u
pnr_sdc_sourced = $(addprefix $(PNR_ROOT)/constraints/,$(shell cat $(wildcard $(PNR_ROOT)/constraints/$(1).func.sdc \
  $(PNR_ROOT)/constraints/$(1).shift.sdc) | $(SDC_SOURCED)))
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
	  SCAN_ENABLE_FREE=1 PNR_REPAIR_TCL=$(PNR_ROOT)/tools/pnr_repair.tcl \
	  $(if $(filter bvp_top,$(1)),PNR_TOOL_TCL=$(PNR_ROOT)/tools/pnr_settings.tcl) \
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

# Parasitics of a level's final DEF for its views, extracted by OpenROAD with
# the kit's rules as sign-off extracts them. Arguments: DEF, SPEF, extra LEFs.
PNR_EXTRACT_TOOL ?= openroad
PNR_CELL_LEFS = $(PNR_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PNR_FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(PNR_FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

pnr_extract = EXTRACT_LEFS="$(PNR_CELL_LEFS) $(3)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
  EXTRACT_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 \
  $(PNR_EXTRACT_TOOL) -no_splash -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/extract_spef.tcl > $(2).log 2>&1 \
  && grep "^extract:" $(2).log || { tail -5 $(2).log; echo "extract: FAIL $(1)"; false; }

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
        check-floorplan-negative check-floorplan-spares pnr-partition-views pnr-partition-gds $(addprefix pnr-inputs-,$(PNR_LEVELS)) \
        $(addprefix pnr-routed-inputs-,$(PNR_LEVELS))

# Floorplan Tcl of every level, which depends on all three netlists
# It is written once for those netlists, so that layouts that run side by
# side never read a floorplan file while another rewrites it.
PNR_FLOORPLAN_STAMP := $(PNR_BUILD)/pnr/floorplan.done

pnr-floorplan: $(PNR_FLOORPLAN_STAMP)

$(PNR_FLOORPLAN_STAMP): $(call pnr_netlist,bvp_lane) $(call pnr_netlist,bvp_row_builder) $(call pnr_netlist,bvp_top) \
                        $(PNR_ROOT)/flow/floorplan.py
	$(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py --build $(PNR_BUILD) \
	  --lane $(call pnr_netlist,bvp_lane) \
	  --row-builder $(call pnr_netlist,bvp_row_builder) \
	  --top $(call pnr_netlist,bvp_top)
	mkdir -p $(dir $@)
	touch $@

# Copy the netlist and constraints in only when they changed, so that the
# flow restarts from the first stage that they feed. A change of the level's
# settings, of a hook or, at the top, of a partition's views starts it from
# the beginning too.
PNR_SETTINGS = $(PNR_ROOT)/flow/common.mk $(wildcard $(PNR_ROOT)/flow/hooks/*.tcl) $(PNR_ROOT)/flow/clock_procs.tcl \
               $(PNR_ROOT)/flow/spare_procs.tcl $(PNR_ROOT)/flow/scan_procs.tcl $(PNR_ROOT)/tools/pnr_settings.tcl \
               $(PNR_ROOT)/tools/pnr_repair.tcl

define pnr_input_rules
$(call pnr_results,$(1),$(2))/1_2_yosys.v: $(call pnr_netlist,$(1)) $(PNR_ROOT)/flow/$(1)/config.mk $(PNR_SETTINGS) \
  $(if $(filter bvp_top,$(1)),$(wildcard $(PNR_PARTITION_LEFS) $(filter-out slow fast typical,$(PNR_PARTITION_LIBS_ALL))))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(dir $$@)1_synth.odb

$(call pnr_results,$(1),$(2))/1_2_yosys.sdc: $(call pnr_sdc,$(1)) $(call pnr_sdc_sourced,$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	$(if $(call pnr_sdc_sourced,$(1)),cp $(call pnr_sdc_sourced,$(1)) $$(dir $$@))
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
	$(if $(call pnr_sdc_sourced,$(1)),cp $(call pnr_sdc_sourced,$(1)) $(PNR_BUILD)/$(1)/views/)
	if [ -f $(PNR_BUILD)/$(1)/final/$(1).odb ]; then \
	  database=$(PNR_BUILD)/$(1)/final/$(1).odb; stage=final; \
	else \
	  database=$(call pnr_results,$(1))/3_place.odb; stage=place; \
	fi; \
	echo "views-$(1): from $$$$database"; \
	if [ $$$$stage = final ]; then \
	  $(call pnr_extract,$(PNR_BUILD)/$(1)/final/$(1).def,$(PNR_BUILD)/$(1)/views/$(1).spef,$(if $(filter bvp_top,$(1)),$(PNR_PARTITION_LEFS))) || exit 1; \
	fi; \
	for corner in slow fast typical; do \
	  PNR_IN=$$$$database PNR_STAGE=$$$$stage PNR_CORNER=$$$$corner \
	  PNR_SPEF=$(PNR_BUILD)/$(1)/views/$(1).spef \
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

# A failure that tb/pending lists as a miss is reported and does not stop the run
check-floorplan-%:
	$(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py $* $(PNR_BUILD)/$*/place/$*.def \
	  --config $(PNR_ROOT)/flow/$*/config.mk --misses $(PNR_ROOT)/tb/pending $(if $(filter bvp_top,$*),$(PNR_CHECK_LEFS))

# The lane is the level that CI places; check-floorplan-all takes every level
check-floorplan: check-floorplan-bvp_lane check-floorplan-negative check-floorplan-spares

check-floorplan-all: $(addprefix check-floorplan-,$(PNR_LEVELS)) check-floorplan-negative check-floorplan-spares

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
# quarter, and name the macro's orientation as the reason, and it must fail on
# the lane's utilization when the list of misses does not name it
check-floorplan-negative:
	mkdir -p $(PNR_BUILD)/pnr/negative
	awk '!done && /fakeregfile_128x64 .*\+ (FIXED|FIRM|PLACED)/ { sub(/\) (N|FN|S|FS) ;/, ") E ;"); done = 1 } { print }' \
	  $(PNR_BUILD)/bvp_lane/place/bvp_lane.def > $(PNR_BUILD)/pnr/negative/rotated_macro.def
	if $(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py bvp_lane $(PNR_BUILD)/pnr/negative/rotated_macro.def \
	    --config $(PNR_ROOT)/flow/bvp_lane/config.mk --misses $(PNR_ROOT)/tb/pending \
	    > $(PNR_BUILD)/pnr/negative/rotated_macro.log; then \
	  echo "check-floorplan-negative: the check passed a rotated macro"; exit 1; fi
	grep "FAIL macro .* unrotated, orientation E" $(PNR_BUILD)/pnr/negative/rotated_macro.log
	echo "check-floorplan-negative: the rotated macro was caught"
	printf '# no item\n' > $(PNR_BUILD)/pnr/negative/no_misses.txt
	if $(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py bvp_lane $(PNR_BUILD)/bvp_lane/place/bvp_lane.def \
	    --config $(PNR_ROOT)/flow/bvp_lane/config.mk --misses $(PNR_BUILD)/pnr/negative/no_misses.txt \
	    > $(PNR_BUILD)/pnr/negative/no_misses.log; then \
	  echo "check-floorplan-negative: the check passed the lane's utilization with no miss listed"; exit 1; fi
	grep "FAIL utilization" $(PNR_BUILD)/pnr/negative/no_misses.log
	echo "check-floorplan-negative: the lane's utilization fails when the list of misses does not name it"

# The check must fail on a lane with its first spare NAND tied to a scan
# net, moved one site, or left out, and name the spare and the fault
PNR_SPARE_FAULTS := connected moved missing
pnr_spare_message_connected := spare_g01_nand2_1/A is on .*, not on the tie net of spare_g01
pnr_spare_message_moved := spare_g01_nand2_1 moved to .*, planned at
pnr_spare_message_missing := spare_g01_nand2_1 (NAND2x1_ASAP7_75t_R) is missing

check-floorplan-spares:
	mkdir -p $(PNR_BUILD)/pnr/negative
	for fault in $(PNR_SPARE_FAULTS); do \
	  $(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py fault $(PNR_BUILD)/bvp_lane/place/bvp_lane.def \
	    $(PNR_BUILD)/pnr/negative/spare_$$fault.def --kind $$fault || exit 1; \
	done
	for fault in $(PNR_SPARE_FAULTS); do \
	  if $(PNR_PYTHON) $(PNR_ROOT)/flow/check_floorplan.py bvp_lane $(PNR_BUILD)/pnr/negative/spare_$$fault.def \
	      --config $(PNR_ROOT)/flow/bvp_lane/config.mk --misses $(PNR_ROOT)/tb/pending \
	      > $(PNR_BUILD)/pnr/negative/spare_$$fault.log; then \
	    echo "check-floorplan-spares: the check passed a $$fault spare"; exit 1; fi; \
	done
	grep "FAIL $(pnr_spare_message_connected)" $(PNR_BUILD)/pnr/negative/spare_connected.log
	grep "FAIL $(pnr_spare_message_moved)" $(PNR_BUILD)/pnr/negative/spare_moved.log
	grep "FAIL $(pnr_spare_message_missing)" $(PNR_BUILD)/pnr/negative/spare_missing.log
	echo "check-floorplan-spares: the connected, moved and missing spares were caught"

# Spares of the final layouts: each where the plan of the placed layout puts
# it, and tied to its group alone. A level with a metal-only layout of its
# revision (build/DIR/metal, DIR from CHECKS_DIR_LEVEL as for the scan check)
# is checked there instead, and the stage's list of used spares names the
# spares that may be connected. SPARES_USED_LEVEL takes another list.
.PHONY: spare-check-final spare-check-final-negative spare-check-used-negative scan-restitch-spares \
        $(addprefix spare-check-final-,$(PNR_LEVELS))
PNR_METAL_TOP = $(PNR_BUILD)/$(or $(CHECKS_DIR_bvp_top),bvp_top)/metal

spare-check-final: $(addprefix spare-check-final-,$(PNR_LEVELS)) spare-check-final-negative \
                   $(if $(wildcard $(PNR_METAL_TOP)/bvp_top.def),spare-check-used-negative)
	@test -f $(PNR_METAL_TOP)/bvp_top.def || \
	  echo "spare-check-final: spare-check-used-negative not run, since $(PNR_METAL_TOP) holds no metal-only top"

# The check of a final layout must fail on a routed lane with its first
# spare NAND tied to a functional net, moved one site, or left out
spare-check-final-negative:
	mkdir -p $(PNR_BUILD)/pnr/negative
	for fault in $(PNR_SPARE_FAULTS); do \
	  $(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py fault $(PNR_BUILD)/bvp_lane/final/bvp_lane.def \
	    $(PNR_BUILD)/pnr/negative/final_spare_$$fault.def --kind $$fault || exit 1; \
	  if $(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py check $(PNR_BUILD)/pnr/negative/final_spare_$$fault.def \
	      --plan $(PNR_BUILD)/bvp_lane/place/bvp_lane.def > $(PNR_BUILD)/pnr/negative/final_spare_$$fault.log; then \
	    echo "spare-check-final-negative: the check passed a $$fault spare"; exit 1; fi; \
	done
	grep "spares: $(pnr_spare_message_connected)" $(PNR_BUILD)/pnr/negative/final_spare_connected.log
	grep "spares: $(pnr_spare_message_moved)" $(PNR_BUILD)/pnr/negative/final_spare_moved.log
	grep "spares: $(pnr_spare_message_missing)" $(PNR_BUILD)/pnr/negative/final_spare_missing.log
	echo "spare-check-final-negative: the connected, moved and missing spares were caught"

# The restitch must stop on a placed lane whose first spare NAND is
# connected, moved or left out, before it touches a chain
scan-restitch-spares:
	mkdir -p $(PNR_BUILD)/pnr/negative
	for fault in $(PNR_SPARE_FAULTS); do \
	  RESTITCH_DB=$(call pnr_results,bvp_lane)/3_place.odb RESTITCH_FAULT=$$fault BVP_FLOW=$(PNR_ROOT)/flow \
	    $(PNR_OPENROAD) -threads 1 -exit $(PNR_ROOT)/flow/restitch_fault.tcl \
	    > $(PNR_BUILD)/pnr/negative/restitch_$$fault.log 2>&1; \
	  grep "^restitch fault: stopped: scan restitch: spare cells are not as placed" \
	    $(PNR_BUILD)/pnr/negative/restitch_$$fault.log || \
	    { echo "scan-restitch-spares: the restitch did not stop on a $$fault spare"; exit 1; }; \
	done
	echo "scan-restitch-spares: the restitch stopped on the connected, moved and missing spares"

$(addprefix spare-check-final-,$(PNR_LEVELS)): spare-check-final-%:
	@def=$(PNR_BUILD)/$*/final/$*.def; used="$(SPARES_USED_$*)"; \
	metal=$(PNR_BUILD)/$(or $(CHECKS_DIR_$*),$*)/metal; \
	if [ -f $$metal/$*.def ]; then def=$$metal/$*.def; used=$${used:-$$metal/spares_used.txt}; fi; \
	echo "spare-check-final-$*: $$def$${used:+, used spares from $$used}"; \
	$(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py check $$def --plan $(PNR_BUILD)/$*/place/$*.def \
	  $${used:+--used $$used} $(if $(filter bvp_top,$*),$(PNR_CHECK_LEFS))

# The check of the metal-only top must fail when its list of used spares
# lacks the first entry, and name that spare. With the whole list it must
# pass, so that the missing entry alone makes the difference.
PNR_USED_NEGATIVE = $(PNR_BUILD)/pnr/negative/used-$(or $(CHECKS_DIR_bvp_top),bvp_top)

spare-check-used-negative:
	@mkdir -p $(PNR_USED_NEGATIVE)
	@def=$(PNR_METAL_TOP)/bvp_top.def; used="$(SPARES_USED_bvp_top)"; used=$${used:-$(PNR_METAL_TOP)/spares_used.txt}; \
	test -f $$def || { echo "spare-check-used-negative: FAIL (no metal-only top $$def)"; exit 1; }; \
	test -f $$used || { echo "spare-check-used-negative: FAIL (no list of used spares $$used)"; exit 1; }; \
	first=$$(awk '$$1 !~ /^#/ && NF { print $$1; exit }' $$used); \
	test -n "$$first" || { echo "spare-check-used-negative: FAIL ($$used names no spare)"; exit 1; }; \
	awk '!removed && $$1 !~ /^#/ && NF { removed = 1; next } { print }' $$used > $(PNR_USED_NEGATIVE)/short.txt; \
	echo "spare-check-used-negative: $$def with $$used, then without $$first"; \
	$(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py check $$def --plan $(PNR_BUILD)/bvp_top/place/bvp_top.def \
	  --used $$used $(PNR_CHECK_LEFS) > $(PNR_USED_NEGATIVE)/whole.log \
	  || { grep -v "^spares: [0-9]" $(PNR_USED_NEGATIVE)/whole.log | head -5; \
	       echo "spare-check-used-negative: FAIL (the check fails with the whole list)"; exit 1; }; \
	if $(PNR_PYTHON) $(PNR_ROOT)/flow/spares.py check $$def --plan $(PNR_BUILD)/bvp_top/place/bvp_top.def \
	    --used $(PNR_USED_NEGATIVE)/short.txt $(PNR_CHECK_LEFS) > $(PNR_USED_NEGATIVE)/short.log; then \
	  echo "spare-check-used-negative: FAIL (the check passed without $$first in the list)"; exit 1; fi; \
	grep "^spares: $$first[/ ]" $(PNR_USED_NEGATIVE)/short.log \
	  || { echo "spare-check-used-negative: FAIL (the check failed but named no problem of $$first)"; exit 1; }; \
	echo "spare-check-used-negative: PASS (the check fails on $$first once the list leaves it out)"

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

# Hand-off of both revisions
# Every level gets its GDS, abstract, timing views at SS, TT and FF, netlist,
# parasitics and the constraints of both modes, read from the final copies of
# its layout. Nothing is laid out here. Views are taken from the level's views
# folder when they are newer than its final database, and written into the
# hand-off's own work folder otherwise, so that no folder that another level
# reads is rewritten.
HANDOFF_DIR ?= $(PNR_BUILD)/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_THREADS ?= 3
HANDOFF_LEVELS := bvp_lane bvp_row_builder bvp_top
HANDOFF_PARTITIONS := bvp_lane bvp_row_builder
HANDOFF_CORNERS := slow typical fast

# Layout folder of each level and revision, the stage folder in it that
# holds the final copy, and the targets that write them. Both revisions
# share the row builder's layout. Each top is its revision's metal-only
# change of the routed release 1.1 top.
HANDOFF_FROM_base_bvp_lane ?= $(PNR_BUILD)/bvp_lane
HANDOFF_FROM_base_bvp_row_builder ?= $(PNR_BUILD)/bvp_row_builder
HANDOFF_FROM_base_bvp_top ?= $(PNR_BUILD)/bvp_top
HANDOFF_FROM_eco_bvp_lane ?= $(PNR_BUILD)/bvp_lane-eco
HANDOFF_FROM_eco_bvp_row_builder ?= $(PNR_BUILD)/bvp_row_builder
HANDOFF_FROM_eco_bvp_top ?= $(PNR_BUILD)/bvp_top-eco
HANDOFF_STAGE_base_bvp_top ?= metal
HANDOFF_STAGE_eco_bvp_top ?= metal

HANDOFF_MAKE_base_bvp_lane ?= final-bvp_lane
HANDOFF_MAKE_base_bvp_row_builder ?= final-bvp_row_builder
HANDOFF_MAKE_base_bvp_top ?= metal-base
HANDOFF_MAKE_eco_bvp_lane ?= eco-layout
HANDOFF_MAKE_eco_bvp_row_builder ?= final-bvp_row_builder
HANDOFF_MAKE_eco_bvp_top ?= metal-cutoff

HANDOFF_VIEWS_base_bvp_lane ?= views-bvp_lane
HANDOFF_VIEWS_base_bvp_row_builder ?= views-bvp_row_builder
HANDOFF_VIEWS_base_bvp_top ?= handoff-base-bvp_top
HANDOFF_VIEWS_eco_bvp_lane ?= eco-views
HANDOFF_VIEWS_eco_bvp_row_builder ?= views-bvp_row_builder
HANDOFF_VIEWS_eco_bvp_top ?= handoff-eco-bvp_top

handoff_stage = $(or $(HANDOFF_STAGE_$(1)_$(2)),final)
handoff_copy = $(HANDOFF_FROM_$(1)_$(2))/$(call handoff_stage,$(1),$(2))/$(2)
handoff_gds = $(or $(HANDOFF_GDS_$(1)_$(2)),$(call handoff_copy,$(1),$(2)).gds)
handoff_gds_make = $(or $(HANDOFF_GDS_MAKE_$(1)_$(2)),$(HANDOFF_MAKE_$(1)_$(2)))
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(HANDOFF_DIR)/work/$(1)/$(2)
handoff_views = $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).insertion)

# Timing views that the top of a revision reads: its own partitions' copies
handoff_partition_libs = $(foreach p,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_out,$(1),$(p))/$(p)_$(corner).lib))

# Rules of one level in one revision. The final copy must come from a layout
# that read the present functional constraints, or the set would mix
# layouts. The top's database must be newer than the partitions' final
# copies that its layout read, and their abstracts must be the ones that the
# revision hands off. Its GDS must be newer than the revision's partition
# GDS. The top's views are reused only if they are newer than the partition
# views that views-bvp_top read, and those are the ones that this revision
# hands off.
define handoff_level_rules
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(if $(filter bvp_top,$(2)),$(addprefix handoff-$(1)-,$(HANDOFF_PARTITIONS)))
	@echo "handoff: $(1) $(2) from $(HANDOFF_FROM_$(1)_$(2))"
	@rm -rf $(call handoff_out,$(1),$(2)) $(call handoff_work,$(1),$(2)) $(HANDOFF_DIR)/$(1)/manifest.tsv
	@mkdir -p $(call handoff_out,$(1),$(2)) $(call handoff_work,$(1),$(2))
	@test -d $(HANDOFF_FROM_$(1)_$(2)) || \
	  { echo "handoff: FAIL $(1) $(2): no layout folder $(HANDOFF_FROM_$(1)_$(2)) (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }
	@for file in $(addprefix $(call handoff_copy,$(1),$(2)).,odb v spef); do \
	  test -s $$$$file || { echo "handoff: FAIL $(1) $(2): $$$$file is missing (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }; \
	done
	@test -s $(call handoff_gds,$(1),$(2)) || \
	  { echo "handoff: FAIL $(1) $(2): $(call handoff_gds,$(1),$(2)) is missing (make $(call handoff_gds_make,$(1),$(2)))"; exit 1; }
	@[ ! $(call handoff_copy,$(1),$(2)).odb -nt $(call handoff_gds,$(1),$(2)) ] || \
	  { echo "handoff: FAIL $(1) $(2): $(call handoff_gds,$(1),$(2)) is older than $(call handoff_copy,$(1),$(2)).odb, so it holds an earlier layout (make $(call handoff_gds_make,$(1),$(2)))"; exit 1; }
	@for file in $(if $(filter bvp_top,$(2)),$(foreach p,$(HANDOFF_PARTITIONS),$(PNR_BUILD)/$(p)/final/$(p).odb)); do \
	  [ $(call handoff_copy,$(1),$(2)).odb -nt $$$$file ] || \
	    { echo "handoff: FAIL $(1) $(2): $$$$file is newer than the top's database, which was laid out against an earlier layout of that partition (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }; \
	done
	@for file in $(if $(filter bvp_top,$(2)),$(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_gds,$(1),$(p)))); do \
	  [ $(call handoff_gds,$(1),$(2)) -nt $$$$file ] || \
	    { echo "handoff: FAIL $(1) $(2): $$$$file is newer than the top's GDS, which holds an earlier layout of that partition (make $(call handoff_gds_make,$(1),$(2)))"; exit 1; }; \
	done
	@for p in $(if $(filter bvp_top,$(2)),$(HANDOFF_PARTITIONS)); do \
	  cmp -s $(HANDOFF_DIR)/$(1)/$$$$p/$$$$p.lef $(PNR_BUILD)/$$$$p/views/$$$$p.lef || \
	    { echo "handoff: FAIL $(1) $(2): the abstract of $$$$p in this revision is not $(PNR_BUILD)/$$$$p/views/$$$$p.lef, which the top was laid out against (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }; \
	done
	@for file in $(addprefix $(PNR_ROOT)/constraints/$(2).,func.sdc shift.sdc) \
	             $(if $(filter bvp_top,$(2)),$(filter-out $(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1)))); do \
	  test -s $$$$file || { echo "handoff: FAIL $(1) $(2): $$$$file is missing"; exit 1; }; \
	done
	@used=$(call pnr_results,$(2),$(PNR_ROUTED))/1_2_yosys.sdc; \
	cmp -s $(PNR_ROOT)/constraints/$(2).func.sdc $$$$used || \
	  { echo "handoff: FAIL $(1) $(2): constraints/$(2).func.sdc is not the copy that its layout read, $$$$used (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }; \
	[ $(call handoff_copy,$(1),$(2)).odb -nt $$$$used ] || \
	  { echo "handoff: FAIL $(1) $(2): a layout started after the final copy, since $$$$used is newer (make $(HANDOFF_MAKE_$(1)_$(2)))"; exit 1; }
	@from=$(HANDOFF_FROM_$(1)_$(2)); database=$(call handoff_copy,$(1),$(2)).odb; fresh=yes; \
	for view in $(call handoff_views,$(1),$(2)); do \
	  [ -s $$$$from/views/$$$$view ] && [ $$$$from/views/$$$$view -nt $$$$database ] || fresh=no; \
	done; \
	$(if $(filter bvp_top,$(2)),for p in $(HANDOFF_PARTITIONS); do for corner in $(HANDOFF_CORNERS); do \
	  read_lib=$(PNR_BUILD)/$$$$p/views/$$$${p}_$$$$corner.lib; \
	  cmp -s $(HANDOFF_DIR)/$(1)/$$$$p/$$$${p}_$$$$corner.lib $$$$read_lib && [ $$$$from/views/$(2)_$$$$corner.lib -nt $$$$read_lib ] || fresh=no; \
	done; done;) \
	if [ $$$$fresh = yes ]; then \
	  echo "handoff: $(1) $(2): views from $$$$from/views, newer than $$$$database"; \
	  for view in $(call handoff_views,$(1),$(2)); do \
	    cp $$$$from/views/$$$$view $(call handoff_out,$(1),$(2))/ || exit 1; \
	    printf '%s\t%s\t%s\n' $(2)/$$$$view $(HANDOFF_VIEWS_$(1)_$(2)) $$$$from/views/$$$$view >> $(call handoff_work,$(1),$(2))/sources.tsv; \
	  done; \
	else \
	  echo "handoff: $(1) $(2): writing views from $$$$database"; \
	  grep -v set_driving_cell $(PNR_ROOT)/constraints/$(2).func.sdc > $(call handoff_work,$(1),$(2))/$(2).views.sdc; \
	  $(if $(call pnr_sdc_sourced,$(2)),cp $(call pnr_sdc_sourced,$(2)) $(call handoff_work,$(1),$(2))/ || exit 1;) \
	  for corner in $(HANDOFF_CORNERS); do \
	    PNR_IN=$$$$database PNR_STAGE=final PNR_CORNER=$$$$corner PNR_SPEF=$(call handoff_copy,$(1),$(2)).spef \
	    PNR_SDC=$(call handoff_work,$(1),$(2))/$(2).views.sdc PNR_LEVEL=$(2) SCAN_ENABLE_FREE=1 \
	    PNR_EXTRA_LIBS="$(if $(filter bvp_top,$(2)),$(call handoff_partition_libs,$(1)))" \
	    PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 PNR_OUT_DIR=$(call handoff_work,$(1),$(2)) \
	    $(PNR_OPENROAD) -threads $(HANDOFF_THREADS) -exit $(PNR_ROOT)/flow/write_views.tcl \
	      > $(call handoff_work,$(1),$(2))/$$$$corner.log 2>&1 || \
	      { echo "handoff: FAIL $(1) $(2): $$$$corner views, see $(call handoff_work,$(1),$(2))/$$$$corner.log"; \
	        tail -5 $(call handoff_work,$(1),$(2))/$$$$corner.log; exit 1; }; \
	    $(if $(filter bvp_top,$(2)),for p in $(HANDOFF_PARTITIONS); do \
	      grep -q "^read $(HANDOFF_DIR)/$(1)/$$$$p/$$$${p}_$$$$corner.lib" $(call handoff_work,$(1),$(2))/$$$$corner.log || \
	        { echo "handoff: FAIL $(1) $(2): the $$$$corner views did not read $$$$p of this revision"; exit 1; }; \
	    done;) \
	    grep "^clock insertion" $(call handoff_work,$(1),$(2))/$$$$corner.log; \
	  done; \
	  for view in $(call handoff_views,$(1),$(2)); do \
	    test -s $(call handoff_work,$(1),$(2))/$$$$view || { echo "handoff: FAIL $(1) $(2): $$$$view was not written"; exit 1; }; \
	    cp $(call handoff_work,$(1),$(2))/$$$$view $(call handoff_out,$(1),$(2))/ || exit 1; \
	    printf '%s\t%s\t%s\n' $(2)/$$$$view handoff-$(1)-$(2) $$$$database >> $(call handoff_work,$(1),$(2))/sources.tsv; \
	  done; \
	fi
	@cp $(call handoff_gds,$(1),$(2)) $(call handoff_out,$(1),$(2))/$(2).gds
	@printf '%s\t%s\t%s\n' $(2)/$(2).gds $(call handoff_gds_make,$(1),$(2)) $(call handoff_gds,$(1),$(2)) \
	  >> $(call handoff_work,$(1),$(2))/sources.tsv
	@for suffix in v spef; do \
	  cp $(call handoff_copy,$(1),$(2)).$$$$suffix $(call handoff_out,$(1),$(2))/ || exit 1; \
	  printf '%s\t%s\t%s\n' $(2)/$(2).$$$$suffix $(HANDOFF_MAKE_$(1)_$(2)) $(call handoff_copy,$(1),$(2)).$$$$suffix \
	    >> $(call handoff_work,$(1),$(2))/sources.tsv; \
	done
	@for file in $(2).func.sdc $(2).shift.sdc $(notdir $(call pnr_sdc_sourced,$(2))); do \
	  test -f $(PNR_ROOT)/constraints/$$$$file || \
	    { echo "handoff: FAIL $(1) $(2): constraints/$$$$file, which the level's constraints source, is missing"; exit 1; }; \
	  cp $(PNR_ROOT)/constraints/$$$$file $(call handoff_out,$(1),$(2))/ || exit 1; \
	  git -C $(PNR_ROOT) diff --quiet HEAD -- constraints/$$$$file && source=repository || source=uncommitted; \
	  printf '%s\t%s\t%s\n' $(2)/$$$$file $$$$source constraints/$$$$file >> $(call handoff_work,$(1),$(2))/sources.tsv; \
	done
	@echo "handoff: $(1) $(2): $$$$(ls $(call handoff_out,$(1),$(2)) | wc -l) files in $(call handoff_out,$(1),$(2))"
endef

$(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(revision),$(level)))))

# Manifest of a revision, written last, so that a folder without one is
# incomplete
define handoff_revision_rules
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix handoff-$(1)-,$(HANDOFF_LEVELS))
	@{ echo "# Hand-off of revision $(1), written by make handoff-$(1) at commit $$$$(git -C $(PNR_ROOT) rev-parse --short HEAD)"; \
	  printf 'file\tbytes\tsha256\ttarget\tfrom\n'; \
	  cat $(addsuffix /sources.tsv,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_work,$(1),$(level)))) | \
	  while IFS='	' read -r file target from; do \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$$$file $$$$(stat -c %s $(HANDOFF_DIR)/$(1)/$$$$file) \
	      $$$$(sha256sum $(HANDOFF_DIR)/$(1)/$$$$file | cut -d' ' -f1) $$$$target $$$$from; \
	  done; } > $(HANDOFF_DIR)/$(1)/manifest.tmp
	@sourced=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for name in $$$$(cat $(HANDOFF_DIR)/$(1)/$$$$level/$$$$level.func.sdc $(HANDOFF_DIR)/$(1)/$$$$level/$$$$level.shift.sdc | $(SDC_SOURCED)); do \
	    sourced=$$$$((sourced + 1)); \
	    grep -q "^$$$$level/$$$$name	" $(HANDOFF_DIR)/$(1)/manifest.tmp || \
	      { echo "handoff: FAIL $(1): $$$$level/$$$$name, which the level's constraints source, is not in the hand-off"; exit 1; }; \
	  done; \
	done; \
	awk -F'\t' -v expected=$$$$(( $(words $(HANDOFF_LEVELS)) * $(words $(call handoff_views,,level) gds v spef func.sdc shift.sdc) + sourced )) \
	  'NR > 2 { rows++; if (NF != 5 || $$$$2 !~ /^[0-9]+$$$$/ || length($$$$3) != 64) bad++ } \
	  END { exit (bad || rows != expected) }' \
	  $(HANDOFF_DIR)/$(1)/manifest.tmp || { echo "handoff: FAIL $(1): $(HANDOFF_DIR)/$(1)/manifest.tmp lacks a file or a figure"; exit 1; }
	@mv $(HANDOFF_DIR)/$(1)/manifest.tmp $(HANDOFF_DIR)/$(1)/manifest.tsv
	@echo "handoff: $(1) complete, $$$$(grep -vc '^#\|^file' $(HANDOFF_DIR)/$(1)/manifest.tsv) files in $(HANDOFF_DIR)/$(1)/manifest.tsv"
endef

$(foreach revision,base eco,$(eval $(call handoff_revision_rules,$(revision))))

.PHONY: handoff handoff-negative
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# The hand-off must fail on a revision whose layout folder is missing, on one
# whose final copy has no parasitics, on a top that is older than its lane,
# and on a set that lacks a file that a level's constraints source, and name
# the file and the target
HANDOFF_NEGATIVE = $(HANDOFF_DIR)/negative

handoff-negative:
	rm -rf $(HANDOFF_NEGATIVE)
	mkdir -p $(HANDOFF_NEGATIVE)/no_spef/final $(HANDOFF_NEGATIVE)/old_top/final $(HANDOFF_NEGATIVE)/new_lane/final
	for suffix in odb gds v; do ln -s $(PNR_BUILD)/bvp_lane/final/bvp_lane.$$suffix $(HANDOFF_NEGATIVE)/no_spef/final/; done
	for suffix in v spef; do ln -s $(PNR_BUILD)/bvp_top/final/bvp_top.$$suffix $(HANDOFF_NEGATIVE)/old_top/final/; done
	echo database > $(HANDOFF_NEGATIVE)/old_top/final/bvp_top.odb
	echo layout > $(HANDOFF_NEGATIVE)/old_top/final/bvp_top.gds
	echo layout > $(HANDOFF_NEGATIVE)/new_lane/final/bvp_lane.odb
	echo layout > $(HANDOFF_NEGATIVE)/new_lane/final/bvp_lane.gds
	touch -d '+1 minute' $(HANDOFF_NEGATIVE)/old_top/final/bvp_top.odb
	touch -d '+90 seconds' $(HANDOFF_NEGATIVE)/old_top/final/bvp_top.gds
	touch -d '+2 minutes' $(HANDOFF_NEGATIVE)/new_lane/final/bvp_lane.odb $(HANDOFF_NEGATIVE)/new_lane/final/bvp_lane.gds

	if $(MAKE) --no-print-directory handoff-eco-bvp_lane HANDOFF_DIR=$(HANDOFF_NEGATIVE)/out \
	    HANDOFF_FROM_eco_bvp_lane=$(HANDOFF_NEGATIVE)/missing > $(HANDOFF_NEGATIVE)/missing.log 2>&1; then \
	  echo "handoff-negative: a missing layout folder passed"; exit 1; fi
	grep "handoff: FAIL eco bvp_lane: no layout folder $(HANDOFF_NEGATIVE)/missing (make $(HANDOFF_MAKE_eco_bvp_lane))" \
	  $(HANDOFF_NEGATIVE)/missing.log

	if $(MAKE) --no-print-directory handoff-eco-bvp_lane HANDOFF_DIR=$(HANDOFF_NEGATIVE)/out \
	    HANDOFF_FROM_eco_bvp_lane=$(HANDOFF_NEGATIVE)/no_spef > $(HANDOFF_NEGATIVE)/no_spef.log 2>&1; then \
	  echo "handoff-negative: a final copy without parasitics passed"; exit 1; fi
	grep "handoff: FAIL eco bvp_lane: $(HANDOFF_NEGATIVE)/no_spef/final/bvp_lane.spef is missing" $(HANDOFF_NEGATIVE)/no_spef.log

	if $(MAKE) --no-print-directory handoff-eco-bvp_top -o handoff-eco-bvp_lane -o handoff-eco-bvp_row_builder \
	    HANDOFF_DIR=$(HANDOFF_NEGATIVE)/out HANDOFF_FROM_eco_bvp_top=$(HANDOFF_NEGATIVE)/old_top \
	    HANDOFF_GDS_eco_bvp_top=$(HANDOFF_NEGATIVE)/old_top/final/bvp_top.gds HANDOFF_STAGE_eco_bvp_top=final \
	    HANDOFF_FROM_eco_bvp_lane=$(HANDOFF_NEGATIVE)/new_lane > $(HANDOFF_NEGATIVE)/old_top.log 2>&1; then \
	  echo "handoff-negative: a top older than its lane passed"; exit 1; fi
	grep "handoff: FAIL eco bvp_top: $(HANDOFF_NEGATIVE)/new_lane/final/bvp_lane.gds is newer than the top's GDS" \
	  $(HANDOFF_NEGATIVE)/old_top.log

	test ! -e $(HANDOFF_NEGATIVE)/out/eco/manifest.tsv

	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_NEGATIVE)/budgets/eco/$$level $(HANDOFF_NEGATIVE)/budgets/work/eco/$$level; \
	  for file in $(call handoff_views,,$${level}) $$level.gds $$level.v $$level.spef; do \
	    echo placeholder > $(HANDOFF_NEGATIVE)/budgets/eco/$$level/$$file; \
	    printf '%s\t%s\t%s\n' $$level/$$file negative placeholder >> $(HANDOFF_NEGATIVE)/budgets/work/eco/$$level/sources.tsv; \
	  done; \
	  for file in $$level.func.sdc $$level.shift.sdc $$(cat constraints/$$level.func.sdc constraints/$$level.shift.sdc | $(SDC_SOURCED)); do \
	    cp constraints/$$file $(HANDOFF_NEGATIVE)/budgets/eco/$$level/; \
	    printf '%s\t%s\t%s\n' $$level/$$file negative constraints/$$file >> $(HANDOFF_NEGATIVE)/budgets/work/eco/$$level/sources.tsv; \
	  done; \
	done
	$(MAKE) --no-print-directory handoff-eco $(foreach level,$(HANDOFF_LEVELS),-o handoff-eco-$(level)) \
	  HANDOFF_DIR=$(HANDOFF_NEGATIVE)/budgets > $(HANDOFF_NEGATIVE)/budgets_whole.log 2>&1 || \
	  { cat $(HANDOFF_NEGATIVE)/budgets_whole.log; echo "handoff-negative: the whole set of placeholder files failed"; exit 1; }
	rm $(HANDOFF_NEGATIVE)/budgets/eco/manifest.tsv $(HANDOFF_NEGATIVE)/budgets/eco/bvp_lane/bvp_lane.func.budgets.sdc
	sed -i '/^bvp_lane\/bvp_lane.func.budgets.sdc\t/d' $(HANDOFF_NEGATIVE)/budgets/work/eco/bvp_lane/sources.tsv
	if $(MAKE) --no-print-directory handoff-eco $(foreach level,$(HANDOFF_LEVELS),-o handoff-eco-$(level)) \
	    HANDOFF_DIR=$(HANDOFF_NEGATIVE)/budgets > $(HANDOFF_NEGATIVE)/budgets.log 2>&1; then \
	  echo "handoff-negative: a hand-off without the lane's hold budgets passed"; exit 1; fi
	grep "handoff: FAIL eco: bvp_lane/bvp_lane.func.budgets.sdc, which the level's constraints source, is not in the hand-off" \
	  $(HANDOFF_NEGATIVE)/budgets.log
	test ! -e $(HANDOFF_NEGATIVE)/budgets/eco/manifest.tsv
	echo "handoff-negative: all four bad inputs were caught"
