# Place and route of each level with the ORFS flow on laypnr

PNR_LEVELS := bvp_lane bvp_row_builder bvp_top
PNR_THREADS ?= 6
PNR_ROOT := $(abspath .)
PNR_BUILD := $(PNR_ROOT)/build
PNR_FLOW_HOME ?= /opt/orfs/flow
PNR_OPENROAD ?= /usr/local/bin/laypnr
PNR_PICTURE_TOOL ?= openroad
PNR_PYTHON ?= python3

# Inputs of a level: the synthesized netlist and the functional constraints
pnr_netlist = $(or $(PNR_NETLIST_$(1)),$(PNR_BUILD)/$(1)/synth/$(1).v)
pnr_sdc = $(or $(PNR_SDC_$(1)),$(PNR_ROOT)/constraints/$(1).func.sdc)
pnr_work = $(PNR_BUILD)/pnr/$(1)
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base

# ORFS on laypnr, with the synthesis step skipped: the netlist is copied in
# and make is told that 1_2_yosys.v and .sdc are up to date.
define pnr_orfs
	$(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
	  FLOW_HOME=$(PNR_FLOW_HOME) WORK_HOME=$(call pnr_work,$(1)) \
	  OPENROAD_EXE=$(PNR_OPENROAD) NUM_CORES=$(PNR_THREADS) \
	  BVP_FLOW=$(PNR_ROOT)/flow BVP_BUILD=$(PNR_BUILD) \
	  BVP_NETLIST=$(call pnr_netlist,$(1)) BVP_SDC=$(call pnr_sdc,$(1)) \
	  SCAN_ENABLE_FREE=1 \
	  -o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

# Save a stage's database as DEF (OpenROAD cannot read laypnr's .odb)
define pnr_def
	mkdir -p $(PNR_BUILD)/$(1)/$(3)
	PNR_IN=$(call pnr_results,$(1))/$(2).odb PNR_OUT=$(PNR_BUILD)/$(1)/$(3)/$(1).def \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/write_def.tcl \
	  > $(PNR_BUILD)/$(1)/$(3)/write_def.log 2>&1
endef

# Timing, area and utilization of a saved stage
define pnr_report
	PNR_IN=$(call pnr_results,$(1))/$(2).odb PNR_SDC=$(call pnr_sdc,$(1)) PNR_STAGE=$(3) \
	  PNR_LEVEL=$(1) PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 SCAN_ENABLE_FREE=1 \
	  PNR_REPORT=$(PNR_BUILD)/$(1)/$(3)/$(1).report.txt \
	  PNR_PATHS=$(PNR_BUILD)/$(1)/$(3)/$(1).paths.txt \
	  $(PNR_OPENROAD) -threads $(PNR_THREADS) -exit $(PNR_ROOT)/flow/report_stage.tcl \
	  > $(PNR_BUILD)/$(1)/$(3)/report.log 2>&1
	cat $(PNR_BUILD)/$(1)/$(3)/$(1).report.txt
endef

# Picture of a saved stage from its DEF
define pnr_picture
	mkdir -p $(PNR_ROOT)/doc/images
	QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_BUILD)/$(1)/$(2)/$(1).def \
	  PNR_PLATFORM=$(PNR_FLOW_HOME)/platforms/asap7 PNR_LEVEL=$(1) \
	  PNR_IMAGE=$(PNR_ROOT)/doc/images/$(1)_$(2).png \
	  $(PNR_PICTURE_TOOL) -no_splash -exit $(PNR_ROOT)/flow/picture.tcl \
	  > $(PNR_BUILD)/$(1)/$(2)/picture.log 2>&1
endef

.PHONY: pnr-floorplan $(addprefix place-,$(PNR_LEVELS)) $(addprefix cts-,$(PNR_LEVELS)) \
        $(addprefix route-,$(PNR_LEVELS)) $(addprefix final-,$(PNR_LEVELS)) \
        $(addprefix picture-,$(PNR_LEVELS)) check-floorplan check-floorplan-negative

# Floorplan Tcl of every level, which depends on all three netlists
pnr-floorplan:
	$(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py --build $(PNR_BUILD) \
	  --lane $(call pnr_netlist,bvp_lane) \
	  --row-builder $(call pnr_netlist,bvp_row_builder) \
	  --top $(call pnr_netlist,bvp_top)

# Copy the netlist and constraints in only when they changed, so that the
# flow restarts from the first stage that they feed
define pnr_level_rules
$(call pnr_results,$(1))/1_2_yosys.v: $(call pnr_netlist,$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(dir $$@)1_synth.odb

$(call pnr_results,$(1))/1_2_yosys.sdc: $(call pnr_sdc,$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@
	rm -f $$(dir $$@)1_synth.odb

place-$(1): pnr-floorplan $(call pnr_results,$(1))/1_2_yosys.v $(call pnr_results,$(1))/1_2_yosys.sdc
	mkdir -p $(PNR_BUILD)/$(1)/place $(PNR_BUILD)/pnr
	date +%s > $(PNR_BUILD)/$(1)/place/start
	$(call pnr_orfs,$(1),place)
	echo $$$$(( $$$$(date +%s) - $$$$(cat $(PNR_BUILD)/$(1)/place/start) )) > $(PNR_BUILD)/$(1)/place/seconds
	$(call pnr_def,$(1),3_place,place)
	$(call pnr_report,$(1),3_place,place)

cts-$(1):
	$(call pnr_orfs,$(1),cts)
	$(call pnr_def,$(1),4_cts,cts)
	$(call pnr_report,$(1),4_cts,cts)

route-$(1):
	$(call pnr_orfs,$(1),route)
	$(call pnr_def,$(1),5_route,route)
	$(call pnr_report,$(1),5_route,route)

final-$(1):
	$(call pnr_orfs,$(1),finish)
	$(call pnr_def,$(1),6_final,final)
	$(call pnr_report,$(1),6_final,final)

picture-$(1):
	$(call pnr_picture,$(1),place)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))
