# Clock and hold measurement of the routed levels with laypnr

MEASURE_LEVELS := bvp_lane bvp_row_builder bvp_top
MEASURE_ROOT := $(abspath .)
MEASURE_BUILD := $(MEASURE_ROOT)/build
MEASURE_TOOL ?= /usr/local/bin/laypnr
MEASURE_THREADS ?= 4
MEASURE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MEASURE_PYTHON ?= python3
MEASURE_MODES := func shift
MEASURE_CORNERS ?= fast slow typical
MEASURE_FLAT ?= $(MEASURE_BUILD)/levels-measure
MEASURE_FLAT_STA ?= $(LEVELS_STA)

# Inputs of a level: the final copy, the clock tree stage of the routed flow
# variant and, at the top, the partitions' views
measure_dir = $(MEASURE_BUILD)/$(1)/measure
measure_final = $(MEASURE_BUILD)/$(1)/final/$(1)
measure_cts = $(MEASURE_BUILD)/pnr/$(1)/results/asap7/$(1)/routed/4_cts.odb
measure_libs = $(if $(filter bvp_top,$(1)),$(foreach p,bvp_lane bvp_row_builder,$(foreach c,slow fast typical,\
  $(c) $(MEASURE_BUILD)/$(p)/views/$(p)_$(c).lib)))

# One session: level, stage (final or cts), mode, corner, output folder,
# database, parasitics and partition views
define measure_session
	@mkdir -p $(5)
	@MEASURE_PLATFORM=$(MEASURE_PLATFORM) MEASURE_LEVEL=$(1) MEASURE_STAGE=$(2) \
	  MEASURE_MODE=$(3) MEASURE_CORNER=$(4) MEASURE_OUT=$(5) MEASURE_DB=$(6) MEASURE_SPEF=$(7) \
	  MEASURE_SDC=$(MEASURE_ROOT)/constraints/$(1).$(3).sdc MEASURE_EXTRA_LIBS="$(8)" \
	  $(MEASURE_TOOL) -threads $(MEASURE_THREADS) -exit $(MEASURE_ROOT)/flow/clock_measure.tcl > $(5)/session.log 2>&1 || \
	  { grep "^measure: FAIL" $(5)/session.log || { tail -5 $(5)/session.log; \
	    echo "measure: FAIL $(1) $(2) $(3) $(4): the session stopped, see $(5)/session.log"; }; exit 1; }
	@grep "^measure: " $(5)/session.log | sed "s/^measure:/measure: $(1) $(2) $(3) $(4):/"
endef

# Per-endpoint hold slack of flat timing at FF in both modes, from the
# layout flow's final netlists and parasitics, which the level sessions read
MEASURE_FLAT_FILES := $(foreach mode,$(MEASURE_MODES),$(MEASURE_FLAT)/flat/$(mode)_FF/hold_endpoints.tsv)

.PHONY: clock-measure-flat
clock-measure-flat: $(MEASURE_FLAT_FILES)

$(MEASURE_FLAT_FILES) &: $(LEVELS_SEQ_LIBS) $(foreach level,$(MEASURE_LEVELS),$(call measure_final,$(level)).spef)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 $(foreach mode,$(MEASURE_MODES),levels-flat-$(mode)_FF) \
	  LEVELS_SOURCE=flow LEVELS_BUILD=$(MEASURE_FLAT) LEVELS_STA=$(MEASURE_FLAT_STA) LEVELS_ENDPOINTS=1; \
	for file in $(MEASURE_FLAT_FILES); do \
	  test "$$(cat $$(dirname $$file)/status)" = 0 && test -s $$file || \
	    { echo "clock-measure: FAIL flat timing wrote no $$file, see $$(dirname $$file)/sta.log"; exit 1; }; \
	done; \
	echo "clock-measure: flat timing took $$(( $$(date +%s) - start )) s"

# Every session of a level, then its tables
define measure_level_rules
.PHONY: clock-measure-$(1)
clock-measure-$(1): $(MEASURE_FLAT_FILES)
	@mkdir -p $(call measure_dir,$(1))
	@date +%s > $(call measure_dir,$(1))/start
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),
	$(call measure_session,$(1),final,$(mode),$(corner),$(call measure_dir,$(1))/final_$(mode)_$(corner),$(call measure_final,$(1)).odb,$(call measure_final,$(1)).spef,$(call measure_libs,$(1)))))
	$(foreach mode,$(MEASURE_MODES),
	$(call measure_session,$(1),cts,$(mode),fast,$(call measure_dir,$(1))/cts_$(mode)_fast,$(call measure_cts,$(1)),-,$(call measure_libs,$(1))))
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/flow/clock_measure.py $(1) --dir $(call measure_dir,$(1)) --flat $(MEASURE_FLAT)/flat \
	  --corners $(MEASURE_CORNERS)
	@echo $$$$(( $$$$(date +%s) - $$$$(cat $(call measure_dir,$(1))/start) )) > $(call measure_dir,$(1))/seconds
	@echo "clock-measure-$(1): $$$$(cat $(call measure_dir,$(1))/seconds) s"
endef

$(foreach level,$(MEASURE_LEVELS),$(eval $(call measure_level_rules,$(level))))

.PHONY: clock-measure clock-measure-negative
clock-measure: $(addprefix clock-measure-,$(MEASURE_LEVELS))

# Bad inputs: each must end in a FAIL line and a non-zero exit
# The lane is read with the top's parasitics, the lane before its clock tree
# is asked for hold buffers, the top is given a missing lane view, and the
# tables are made from a session whose endpoint list lost its last field and
# from a flat timing folder without the endpoint list.
MEASURE_NEGATIVE = $(MEASURE_BUILD)/measure-negative

define measure_expect_fail
	@if $(2) > $(MEASURE_NEGATIVE)/$(1).log 2>&1; then \
	  echo "clock-measure-negative: $(1) passed"; exit 1; fi
	@grep "FAIL" $(MEASURE_NEGATIVE)/$(1).log | sed "s/^/clock-measure-negative: $(1): /"
	@grep -q "$(3)" $(MEASURE_NEGATIVE)/$(1).log || \
	  { echo "clock-measure-negative: $(1) failed without '$(3)'"; exit 1; }
endef

clock-measure-negative:
	rm -rf $(MEASURE_NEGATIVE)
	mkdir -p $(MEASURE_NEGATIVE)
	$(call measure_expect_fail,wrong_spef,$(MAKE) --no-print-directory clock-measure-negative-spef,loaded drivers have no parasitics)
	$(call measure_expect_fail,no_hold_cells,$(MAKE) --no-print-directory clock-measure-negative-hold,no hold\* cells)
	$(call measure_expect_fail,missing_view,$(MAKE) --no-print-directory clock-measure-negative-view,missing input .*missing_lane_fast.lib)
	$(call measure_expect_fail,cut_table,$(MAKE) --no-print-directory clock-measure-negative-table,endpoints.tsv line .* fields)
	$(call measure_expect_fail,no_flat,$(MAKE) --no-print-directory clock-measure-negative-flat,hold_endpoints.tsv is missing)
	@echo "clock-measure-negative: all five bad inputs were caught"

.PHONY: clock-measure-negative-spef clock-measure-negative-hold clock-measure-negative-view \
        clock-measure-negative-table clock-measure-negative-flat

clock-measure-negative-spef:
	$(call measure_session,bvp_lane,final,func,fast,$(MEASURE_NEGATIVE)/wrong_spef,$(MEASURE_BUILD)/bvp_lane/final/bvp_lane.odb,$(MEASURE_BUILD)/bvp_top/final/bvp_top.spef,)

clock-measure-negative-hold:
	$(call measure_session,bvp_lane,cts,func,fast,$(MEASURE_NEGATIVE)/no_hold_cells,$(dir $(call measure_cts,bvp_lane))3_place.odb,-,)

clock-measure-negative-view:
	$(call measure_session,bvp_top,final,func,fast,$(MEASURE_NEGATIVE)/missing_view,$(MEASURE_BUILD)/bvp_top/final/bvp_top.odb,$(MEASURE_BUILD)/bvp_top/final/bvp_top.spef,fast $(MEASURE_NEGATIVE)/missing_lane_fast.lib fast $(MEASURE_BUILD)/bvp_row_builder/views/bvp_row_builder_fast.lib)

clock-measure-negative-table:
	cp -a $(call measure_dir,bvp_lane) $(MEASURE_NEGATIVE)/cut_table
	sed -i '$$ s/\t[^\t]*$$//' $(MEASURE_NEGATIVE)/cut_table/final_shift_slow/endpoints.tsv
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/flow/clock_measure.py bvp_lane --dir $(MEASURE_NEGATIVE)/cut_table \
	  --flat $(MEASURE_FLAT)/flat --corners $(MEASURE_CORNERS)

clock-measure-negative-flat:
	cp -a $(call measure_dir,bvp_lane) $(MEASURE_NEGATIVE)/no_flat_tables
	mkdir -p $(MEASURE_NEGATIVE)/no_flat/func_FF $(MEASURE_NEGATIVE)/no_flat/shift_FF
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/flow/clock_measure.py bvp_lane --dir $(MEASURE_NEGATIVE)/no_flat_tables \
	  --flat $(MEASURE_NEGATIVE)/no_flat --corners $(MEASURE_CORNERS)
