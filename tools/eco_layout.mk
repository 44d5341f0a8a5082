# Layout of the cutoff ECO on laypnr, from the routed base lane

ECO_LAYOUT_THREADS ?= 4
ECO_LAYOUT_PYTHON ?= python3
ECO_LAYOUT_OPENROAD ?= /usr/local/bin/laypnr
ECO_LAYOUT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ECO_LANE := build/bvp_lane-eco
ECO_TOP := build/bvp_top-eco
ECO_BASE_LANE := build/bvp_lane/final
ECO_NEW_NETLIST ?= build/eco/bvp_lane/synth/bvp_lane.v

ECO_LEFS := $(ECO_LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ECO_LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef $(ECO_LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef
ECO_LIBERTY := $(foreach flavor,RVT LVT SLVT,$(foreach group,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz SIMPLE_$(flavor)_SS_nldm_211120.lib.gz,\
  $(ECO_LAYOUT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_CELL_GDS := $(foreach flavor,R L SL,$(ECO_LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ECO_CHECK_LEFS := $(addprefix --lef ,$(ECO_LEFS))

.PHONY: eco-patch eco-patch-spares eco-layout eco-gds-bvp_lane eco-views eco-gds-bvp_top eco-check eco-check-fault eco-check-spares \
        eco-scan-shift signoff-bvp_lane-eco signoff-bvp_top-eco eco-layout-all eco-check-base eco-report

# Patch: the cones of the new netlist that the routed lane lacks, as odb
# commands. Equal nets are found by random words and proved by z3.
eco-patch: $(ECO_LANE)/patch/patch.tcl

$(ECO_LANE)/patch/patch.tcl: $(ECO_BASE_LANE)/bvp_lane.v flow/eco/cone_patch.py | $(ECO_LANE)/patch
	@test -f $(ECO_NEW_NETLIST) || { echo "eco-patch: FAIL (no $(ECO_NEW_NETLIST), make synth-eco-bvp_lane)"; exit 1; }
	@command -v z3 > /dev/null || { echo "eco-patch: FAIL (z3 is not installed)"; exit 1; }
	@mkdir -p $(ECO_LANE)/patch
	$(ECO_LAYOUT_PYTHON) flow/eco/cone_patch.py --eco $(ECO_NEW_NETLIST) --layout $(ECO_BASE_LANE)/bvp_lane.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $@.part \
	  > $(ECO_LANE)/patch/patch.log 2>&1 || { tail -5 $(ECO_LANE)/patch/patch.log; echo "eco-patch: FAIL"; exit 1; }
	@grep -v "unobservable" $(ECO_LANE)/patch/patch.log | tail -8
	@mv $@.part $@

# The patch must leave the spares alone. Made against a lane with spares
# (ECO_SPARE_NETLIST, the netlist of its layout), it may name none of them.
# ECO_PATCH_SCRIPT runs another copy of the generator, such as an earlier
# one, on the same inputs.
ECO_SPARE_NETLIST ?= $(ECO_BASE_LANE)/bvp_lane.v
ECO_PATCH_SCRIPT ?= flow/eco/cone_patch.py

eco-patch-spares:
	@test -f $(ECO_NEW_NETLIST) || { echo "eco-patch-spares: FAIL (no $(ECO_NEW_NETLIST), make synth-eco-bvp_lane)"; exit 1; }
	@spares=$$(grep -c "_ASAP7_75t_[A-Z]* spare_g" $(ECO_SPARE_NETLIST)); \
	test "$$spares" -gt 0 || { echo "eco-patch-spares: FAIL (no spare cells in $(ECO_SPARE_NETLIST))"; exit 1; }; \
	echo "eco-patch-spares: $$spares spare cells in $(ECO_SPARE_NETLIST)"
	@mkdir -p $(ECO_LANE)/spares
	@$(ECO_LAYOUT_PYTHON) $(ECO_PATCH_SCRIPT) --eco $(ECO_NEW_NETLIST) --layout $(ECO_SPARE_NETLIST) \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $(ECO_LANE)/spares/patch.tcl \
	  > $(ECO_LANE)/spares/patch.log 2>&1 || { tail -5 $(ECO_LANE)/spares/patch.log; echo "eco-patch-spares: FAIL"; exit 1; }
	@grep "registers in\|registers to remove" $(ECO_LANE)/spares/patch.log
	@if grep -q "spare_" $(ECO_LANE)/spares/patch.tcl; then \
	  grep -m 3 "spare_" $(ECO_LANE)/spares/patch.tcl; \
	  echo "eco-patch-spares: FAIL ($$(grep -c spare_ $(ECO_LANE)/spares/patch.tcl) patch lines name a spare)"; exit 1; fi
	@echo "eco-patch-spares: PASS (the patch names no spare)"

# The stage: the patch on the base database, legalized with every kept cell
# locked, incremental global and detailed route, fill, parasitics, then
# the copies that the views and sign-off read and the GDS
eco-layout: $(ECO_LANE)/patch/patch.tcl
	@mkdir -p $(ECO_LANE)/final
	@echo "eco-layout: patching $(ECO_BASE_LANE)/bvp_lane.odb"
	@ECO_PLATFORM=$(ECO_LAYOUT_PLATFORM) ECO_OUT_DIR=$(abspath $(ECO_LANE)/final) ECO_LEVEL=bvp_lane \
	  ECO_BASE=$(abspath $(ECO_BASE_LANE)/bvp_lane.odb) ECO_SDC=$(abspath constraints/bvp_lane.func.sdc) \
	  ECO_PATCH=$(abspath $<) \
	  $(ECO_LAYOUT_OPENROAD) -threads $(ECO_LAYOUT_THREADS) -exit flow/eco/cutoff_eco.tcl \
	  > $(ECO_LANE)/final/eco.log 2>&1 || { tail -20 $(ECO_LANE)/final/eco.log; echo "eco-layout: FAIL"; exit 1; }
	@grep "^cutoff eco:" $(ECO_LANE)/final/eco.log | grep -v "swept " 
	@grep "DRT-0199" $(ECO_LANE)/final/eco.log | tail -1
	@echo "router_violations $$(grep -c '^ *violation type' $(ECO_LANE)/final/route_drc.rpt)"
	@$(MAKE) --no-print-directory eco-gds-bvp_lane

# GDS from the DEF with the flow's stream-out script; the layer file takes
# its LEF paths from this folder
eco-gds-bvp_lane:
	$(call eco_stream,bvp_lane,$(ECO_LANE)/final,$(ECO_LANE)/final/bvp_lane.def,$(ECO_CELL_GDS),\
	  $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_LAYOUT_PLATFORM)/lef/fakeregfile_128x64.lef \
	  $(ECO_LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

# Arguments: design, folder, DEF, GDS to merge, LEFs
define eco_stream
	@mkdir -p $(2)
	cp $(ECO_LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(2)/klayout_tech.lef
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(2))/klayout_tech.lef $(abspath $(5)),<lef-files>$(lef)</lef-files>)|' \
	  -e 's|<map-file>.*</map-file>||' $(ECO_LAYOUT_PLATFORM)/KLayout/asap7.lyt > $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(3)) \
	  -rd in_files="$(abspath $(4))" -rd seal_file="" -rd out_file=$(abspath $(2))/$(1).gds \
	  -rd tech_file=$(abspath $(2))/klayout.lyt -rd layer_map="" \
	  -r $(or $(FLOW_HOME),/opt/orfs/flow)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -5 $(2)/gds.log; echo "eco: FAIL (no GDS of $(1))"; exit 1; }
	@grep -i "orphan\|error" $(2)/gds.log || true
	@ls -l $(2)/$(1).gds
endef

# Abstract and timing views of the ECO lane, one corner a session, from an
# SDC without the driving cells
eco-views:
	@mkdir -p $(ECO_LANE)/views
	@grep -v set_driving_cell constraints/bvp_lane.func.sdc > $(ECO_LANE)/views/bvp_lane.views.sdc
	@cp $(call pnr_sdc_sourced,bvp_lane) $(ECO_LANE)/views/
	@$(call pnr_extract,$(ECO_LANE)/final/bvp_lane.def,$(ECO_LANE)/views/bvp_lane.spef,)
	@for corner in slow fast typical; do \
	  echo "eco-views: $$corner"; \
	  PNR_IN=$(ECO_LANE)/final/bvp_lane.odb PNR_STAGE=final PNR_CORNER=$$corner \
	  PNR_SPEF=$(ECO_LANE)/views/bvp_lane.spef PNR_SDC=$(ECO_LANE)/views/bvp_lane.views.sdc PNR_LEVEL=bvp_lane \
	  SCAN_ENABLE_FREE=1 PNR_PLATFORM=$(ECO_LAYOUT_PLATFORM) PNR_OUT_DIR=$(ECO_LANE)/views \
	  $(ECO_LAYOUT_OPENROAD) -threads $(ECO_LAYOUT_THREADS) -exit flow/write_views.tcl \
	  > $(ECO_LANE)/views/$$corner.log 2>&1 || { tail -5 $(ECO_LANE)/views/$$corner.log; exit 1; }; \
	  grep "^clock insertion" $(ECO_LANE)/views/$$corner.log || true; \
	done
	@ls -l $(ECO_LANE)/views

# The top keeps its routed database; only the lane's GDS changes in the merge
eco-gds-bvp_top:
	@test -f build/bvp_top/final/bvp_top.def || { echo "eco-gds-bvp_top: FAIL (no routed top)"; exit 1; }
	@mkdir -p $(ECO_TOP)/final
	cp build/bvp_top/final/bvp_top.def build/bvp_top/final/bvp_top.odb $(ECO_TOP)/final/
	$(call eco_stream,bvp_top,$(ECO_TOP)/final,$(ECO_TOP)/final/bvp_top.def,\
	  $(ECO_CELL_GDS) $(ECO_LANE)/final/bvp_lane.gds build/bvp_row_builder/final/bvp_row_builder.gds,\
	  $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_LANE)/views/bvp_lane.lef \
	  build/bvp_row_builder/views/bvp_row_builder.lef $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ECO_LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

# Added and moved cells, clock buffers and chains against the base
eco-check:
	@mkdir -p $(ECO_LANE)/check
	openroad -python -no_splash -exit flow/eco/eco_check.py -- --base $(ECO_BASE_LANE)/bvp_lane.def \
	  --eco $(ECO_LANE)/final/bvp_lane.def $(ECO_CHECK_LEFS) --report $(ECO_LANE)/check/figures.txt \
	  2>&1 | grep -v "^\[INFO ODB\|^\[WARNING ORD-0039\|  renamed" | tee $(ECO_LANE)/check/check.log
	@grep -q "^eco check: PASS" $(ECO_LANE)/check/check.log

# The check must fail on a copy of the ECO layout with 700 cells moved one
# site, and on a copy with a clock buffer added on a clock leaf
eco-check-fault:
	@mkdir -p $(ECO_LANE)/fault
	$(ECO_LAYOUT_PYTHON) flow/eco/eco_fault.py --def $(ECO_LANE)/final/bvp_lane.def --out $(ECO_LANE)/fault/moved.def --move 700
	$(ECO_LAYOUT_PYTHON) flow/eco/eco_fault.py --def $(ECO_LANE)/final/bvp_lane.def --out $(ECO_LANE)/fault/clock.def --clock-buffer
	@for fault in moved clock; do \
	  openroad -python -no_splash -exit flow/eco/eco_check.py -- --base $(ECO_BASE_LANE)/bvp_lane.def \
	    --eco $(ECO_LANE)/fault/$$fault.def $(ECO_CHECK_LEFS) 2>&1 | grep "^eco check" | grep -v "  renamed" \
	    > $(ECO_LANE)/fault/$$fault.log; \
	  cat $(ECO_LANE)/fault/$$fault.log; \
	done
	@grep -q "FAIL ([0-9]* cells moved, more than 600)" $(ECO_LANE)/fault/moved.log \
	  || { echo "eco-check-fault: FAIL (the check passed 700 moved cells)"; exit 1; }
	@grep -q "FAIL (1 new clock buffers, more than 0)" $(ECO_LANE)/fault/clock.log \
	  || { echo "eco-check-fault: FAIL (the check passed a new clock buffer)"; exit 1; }
	@echo "eco-check-fault: PASS (the check fails on 700 moved cells and on a new clock buffer)"

# The check must fail on copies of a lane with spares in which the first
# spare NAND is tied to a scan net, moved one site or left out, each held
# against the lane itself. The base lane is the routed one; ECO_SPARE_BASE
# takes another layout, such as a placed one.
ECO_SPARE_BASE ?= $(ECO_BASE_LANE)/bvp_lane.def
ECO_SPARE_FAULTS := connected moved missing
eco_spare_message_connected := FAIL (spare_g01_nand2_1/A is on
eco_spare_message_moved := FAIL (spare_g01_nand2_1 moved to
eco_spare_message_missing := FAIL (spare_g01_nand2_1 (NAND2x1_ASAP7_75t_R) is missing)

eco-check-spares:
	@mkdir -p $(ECO_LANE)/spares
	@for fault in $(ECO_SPARE_FAULTS); do \
	  $(ECO_LAYOUT_PYTHON) flow/spares.py fault $(ECO_SPARE_BASE) $(ECO_LANE)/spares/$$fault.def --kind $$fault || exit 1; \
	  openroad -python -no_splash -exit flow/eco/eco_check.py -- --base $(ECO_SPARE_BASE) \
	    --eco $(ECO_LANE)/spares/$$fault.def $(ECO_CHECK_LEFS) 2>&1 | grep "^eco check" | grep -v "  renamed" \
	    > $(ECO_LANE)/spares/$$fault.log; \
	  grep "spare\|PASS\|FAIL" $(ECO_LANE)/spares/$$fault.log; \
	done
	@grep -qF "$(eco_spare_message_connected)" $(ECO_LANE)/spares/connected.log \
	  || { echo "eco-check-spares: FAIL (the check passed a connected spare)"; exit 1; }
	@grep -qF "$(eco_spare_message_moved)" $(ECO_LANE)/spares/moved.log \
	  || { echo "eco-check-spares: FAIL (the check passed a moved spare)"; exit 1; }
	@grep -qF "$(eco_spare_message_missing)" $(ECO_LANE)/spares/missing.log \
	  || { echo "eco-check-spares: FAIL (the check passed a missing spare)"; exit 1; }
	@echo "eco-check-spares: PASS (the check fails on a connected, a moved and a missing spare)"

# Scan shift of the ECO lane, as scan-shift does for the base
eco-scan-shift:
	$(call checks_cells,eco-scan-shift)
	@mkdir -p $(CHECKS_BUILD)/scan/bvp_lane-eco
	NETLIST_LEFS="$(CHECKS_LEFS)" NETLIST_DEF=$(ECO_LANE)/final/bvp_lane.def NETLIST_OUT=$(CHECKS_BUILD)/scan/bvp_lane-eco/bvp_lane.v \
	  $(CHECKS_OPENROAD) -no_splash -exit flow/write_netlist.tcl > $(CHECKS_BUILD)/scan/bvp_lane-eco/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/scan/bvp_lane-eco/netlist.log; echo "eco-scan-shift: FAIL (no netlist)"; exit 1; }
	@$(CHECKS_PYTHON) tests/scan/scan_shift.py --level bvp_lane --netlist $(CHECKS_BUILD)/scan/bvp_lane-eco/bvp_lane.v \
	  $(CHECKS_MACRO_SOURCES) $(CHECKS_LIBRARIES) --work $(CHECKS_BUILD)/scan/bvp_lane-eco/run \
	  --timeout $(CHECKS_TIMEOUT) --simulator "$(CHECKS_SIMULATOR)"

# Whole sign-off of the ECO revision, lane first, since the top reads its
# views and GDS
signoff-bvp_lane-eco signoff-bvp_top-eco: signoff-%:
	@echo "signoff-$*: full sign-off"
	@mkdir -p build/$*
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$*.full $(SIGNOFF_RUN_FLAGS) \
	  > build/$*/signoff.log 2>&1; status=$$?; \
	  grep -v "^note:" build/$*/signoff.log | tail -40; \
	  if [ $$status -ne 0 ]; then echo "signoff-$*: FAIL"; exit 1; fi

# Everything of the ECO revision's layout in the order that sign-off needs
eco-layout-all:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-report
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-gds-bvp_top
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-check-fault
	$(MAKE) --no-print-directory eco-check-spares
	$(MAKE) --no-print-directory eco-scan-shift

$(ECO_LANE)/patch:
	mkdir -p $@

# The base measured against itself must show no change
eco-check-base:
	openroad -python -no_splash -exit flow/eco/eco_check.py -- --base $(ECO_BASE_LANE)/bvp_lane.def \
	  --eco $(ECO_BASE_LANE)/bvp_lane.def $(ECO_CHECK_LEFS) 2>&1 | grep "^eco check" | tee $(ECO_LANE)/check/base.log
	@grep -q "0 cells added, 0 removed, 0 moved, 0 renamed, 0 new clock buffers" $(ECO_LANE)/check/base.log \
	  || { echo "eco-check-base: FAIL (the base differs from itself)"; exit 1; }

# Timing, area and utilization of the ECO lane in both modes, as the base's
# final reports
eco-report:
	@for mode in func shift; do \
	  mkdir -p $(ECO_LANE)/final/$$mode; \
	  PNR_IN=$(ECO_LANE)/final/bvp_lane.odb PNR_STAGE=final PNR_SDC=constraints/bvp_lane.$$mode.sdc \
	  PNR_SPEF=$(ECO_LANE)/final/bvp_lane.spef PNR_LEVEL=bvp_lane PNR_PLATFORM=$(ECO_LAYOUT_PLATFORM) SCAN_ENABLE_FREE=0 \
	  PNR_CLOCK=$(ECO_LANE)/final/$$mode/bvp_lane.clock.txt PNR_REPORT=$(ECO_LANE)/final/$$mode/bvp_lane.report.txt \
	  PNR_PATHS=$(ECO_LANE)/final/$$mode/bvp_lane.paths.txt PNR_HOLD_PATHS=$(ECO_LANE)/final/$$mode/bvp_lane.hold_paths.txt \
	  $(ECO_LAYOUT_OPENROAD) -threads $(ECO_LAYOUT_THREADS) -exit flow/report_stage.tcl \
	  > $(ECO_LANE)/final/$$mode/report.log 2>&1 || { tail -5 $(ECO_LANE)/final/$$mode/report.log; exit 1; }; \
	  echo "eco-report: $$mode"; cat $(ECO_LANE)/final/$$mode/bvp_lane.report.txt; \
	done
