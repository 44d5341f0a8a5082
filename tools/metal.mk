# Metal-only change of the routed top on laypnr: the ID field of release 1.2

METAL_THREADS ?= 6
METAL_OPENROAD ?= /usr/local/bin/laypnr
METAL_PYTHON ?= python3
METAL_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
METAL_START := build/bvp_top/final/bvp_top.def
METAL_DIGEST := flow/eco/release-1.4-top.digest
METAL_DIGEST_RUN ?= a build
METAL_REVISIONS := base cutoff

# Each revision: the folder it writes, the RTL before and after the change,
# the synthesized new top, and the lane whose views and GDS it takes
metal_out_base := build/bvp_top/metal
metal_out_cutoff := build/bvp_top-eco/metal
metal_rtl_before_base := rtl
metal_rtl_before_cutoff := build/eco/source/rtl
metal_rtl_after_base := build/id/base/source/rtl
metal_rtl_after_cutoff := build/id/cutoff/source/rtl
metal_synth_base := build/id/base/bvp_top/synth/bvp_top.v
metal_synth_cutoff := build/id/cutoff/bvp_top/synth/bvp_top.v
metal_lane_base := build/bvp_lane
metal_lane_cutoff := build/bvp_lane-eco

METAL_LEFS := $(METAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(METAL_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  build/bvp_lane/views/bvp_lane.lef build/bvp_row_builder/views/bvp_row_builder.lef
METAL_LIBERTY := $(foreach flavor,RVT LVT SLVT,$(foreach group,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz SIMPLE_$(flavor)_SS_nldm_211120.lib.gz,\
  $(METAL_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
METAL_CELL_GDS := $(foreach flavor,R L SL,$(METAL_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: metal-all metal-start-check metal-start-negative metal-digest $(addprefix metal-,$(METAL_REVISIONS)) \
        $(addprefix metal-patch-,$(METAL_REVISIONS)) $(addprefix metal-timing-,$(METAL_REVISIONS)) \
        $(addprefix metal-gds-,$(METAL_REVISIONS)) $(addprefix metal-picture-,$(METAL_REVISIONS))

metal-all: metal-start-negative metal-base metal-cutoff

# Digest of the routed top that the stage starts from, written from a build
# of the committed files and committed with them (METAL_DIGEST_RUN names
# that build)
metal-digest:
	@test -f $(METAL_START) || { echo "metal-digest: FAIL (no $(METAL_START))"; exit 1; }
	$(METAL_PYTHON) flow/eco/layout_digest.py write $(METAL_START) --out $(METAL_DIGEST) \
	  --title "Release 1.4 top ($(METAL_DIGEST_RUN), $(METAL_START)); written by flow/eco/layout_digest.py write"

# The start must be the routed top of this release, wires and vias included
metal-start-check:
	@test -f $(METAL_START) || { echo "metal-start-check: FAIL (no $(METAL_START))"; exit 1; }
	@$(METAL_PYTHON) flow/eco/layout_digest.py check $(METAL_START) --expect $(METAL_DIGEST)

# The check must stop on a copy of the start with one wire moved by a track
metal-start-negative:
	@mkdir -p build/metal/negative
	@$(METAL_PYTHON) flow/eco/layout_digest.py fault $(METAL_START) build/metal/negative/bvp_top.def --net _14339_
	@$(METAL_PYTHON) flow/eco/layout_digest.py check build/metal/negative/bvp_top.def --expect $(METAL_DIGEST) \
	  > build/metal/negative/check.log 2>&1; status=$$?; tail -1 build/metal/negative/check.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL (.*NETS differ)" build/metal/negative/check.log; then \
	    echo "metal-start-negative: FAIL (the start check passed a start whose routing differs)"; exit 1; fi
	@echo "metal-start-negative: PASS (the start check stops on a start whose routing differs)"

# The patch: which registers change, and the spares that make the change
$(addprefix metal-patch-,$(METAL_REVISIONS)): metal-patch-%: metal-start-check
	@test -f $(metal_synth_$*) || { echo "metal-patch-$*: FAIL (no $(metal_synth_$*))"; exit 1; }
	@mkdir -p $(metal_out_$*)
	@$(METAL_PYTHON) flow/eco/spare_patch.py --rtl-before $(metal_rtl_before_$*) --rtl-after $(metal_rtl_after_$*) \
	  --layout build/bvp_top/final/bvp_top.v --eco $(metal_synth_$*) --def $(METAL_START) \
	  $(addprefix --lef ,$(METAL_LEFS)) $(addprefix --liberty ,$(METAL_LIBERTY)) \
	  --tcl $(metal_out_$*)/patch.tcl --used $(metal_out_$*)/spares_used.txt \
	  > $(metal_out_$*)/patch.log 2>&1 || { tail -5 $(metal_out_$*)/patch.log; echo "metal-patch-$*: FAIL"; exit 1; }
	@grep -v "unobservable\|^spare patch: reading" $(metal_out_$*)/patch.log

# The stage: the patch on a copy of the start, the changed nets routed with
# every other net held, spliced into the start's DEF, then the database,
# netlist, parasitics, timing and GDS
$(addprefix metal-,$(METAL_REVISIONS)): metal-%: metal-patch-%
	@date +%s > $(metal_out_$*)/began
	@echo "metal-$*: routing the changed nets of $(METAL_START)"
	@METAL_LEFS="$(METAL_LEFS)" METAL_START=$(METAL_START) METAL_PATCH=$(metal_out_$*)/patch.tcl \
	  METAL_OUT_DIR=$(metal_out_$*) METAL_THREADS=$(METAL_THREADS) METAL_LAYERS=M2-M7 \
	  $(METAL_OPENROAD) -threads $(METAL_THREADS) -exit flow/eco/metal_eco.tcl > $(metal_out_$*)/route.log 2>&1 \
	  || { tail -20 $(metal_out_$*)/route.log; echo "metal-$*: FAIL (routing)"; exit 1; }
	@grep "^metal eco:" $(metal_out_$*)/route.log
	@$(METAL_PYTHON) flow/eco/splice_def.py --start $(METAL_START) --routed $(metal_out_$*)/routed_nets.def \
	  --nets $(metal_out_$*)/nets_rerouted.txt --out $(metal_out_$*)/bvp_top.def
	@METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(metal_out_$*)/bvp_top.def METAL_OUT_DIR=$(metal_out_$*) METAL_LEVEL=bvp_top \
	  METAL_PLATFORM=$(METAL_PLATFORM) $(METAL_OPENROAD) -threads $(METAL_THREADS) -exit flow/eco/metal_final.tcl \
	  > $(metal_out_$*)/final.log 2>&1 || { tail -20 $(metal_out_$*)/final.log; echo "metal-$*: FAIL (database)"; exit 1; }
	@grep "^metal final:" $(metal_out_$*)/final.log
	@$(MAKE) --no-print-directory metal-timing-$* metal-gds-$* metal-picture-$*
	@echo $$(( $$(date +%s) - $$(cat $(metal_out_$*)/began) )) > $(metal_out_$*)/seconds
	@echo "metal-$*: $$(grep -vc '^#' $(metal_out_$*)/spares_used.txt) spares used, $$(wc -l < $(metal_out_$*)/nets_rerouted.txt) nets rerouted, $$(cat $(metal_out_$*)/seconds) s"

# Changed paths at SS and FF, one corner a session, on the changed top and
# on its start, which is extracted the same way so that the two compare
$(addprefix metal-timing-,$(METAL_REVISIONS)): metal-timing-%:
	@mkdir -p $(metal_out_$*)/before
	@METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(METAL_START) METAL_OUT_DIR=$(metal_out_$*)/before METAL_LEVEL=bvp_top \
	  METAL_PLATFORM=$(METAL_PLATFORM) $(METAL_OPENROAD) -threads $(METAL_THREADS) -exit flow/eco/metal_final.tcl \
	  > $(metal_out_$*)/before/final.log 2>&1 || { tail -20 $(metal_out_$*)/before/final.log; echo "metal-timing-$*: FAIL"; exit 1; }
	@for stage in before changed; do \
	  folder=$(metal_out_$*); [ $$stage = before ] && folder=$(metal_out_$*)/before; \
	  for corner in slow fast; do \
	    METAL_PLATFORM=$(METAL_PLATFORM) METAL_CORNER=$$corner METAL_DB=$$folder/bvp_top.odb \
	    METAL_SPEF=$$folder/bvp_top.spef METAL_SDC=constraints/bvp_top.func.sdc \
	    METAL_PARTITION_LIBS="$(metal_lane_$*)/views/bvp_lane_$$corner.lib build/bvp_row_builder/views/bvp_row_builder_$$corner.lib" \
	    METAL_NETS="$$(cut -d' ' -f1 $(metal_out_$*)/nets_rerouted.txt | tr '\n' ' ')" \
	    METAL_REPORT=$$folder/timing_$$corner.txt \
	    $(METAL_OPENROAD) -threads $(METAL_THREADS) -exit flow/eco/metal_timing.tcl > $$folder/timing_$$corner.log 2>&1 \
	    || { tail -10 $$folder/timing_$$corner.log; echo "metal-timing-$*: FAIL"; exit 1; }; \
	    echo "metal-timing-$*: $$stage"; cat $$folder/timing_$$corner.txt; \
	  done; \
	done

# GDS of the changed top with its revision's partitions
$(addprefix metal-gds-,$(METAL_REVISIONS)): metal-gds-%:
	$(call eco_stream,bvp_top,$(metal_out_$*),$(metal_out_$*)/bvp_top.def,\
	  $(METAL_CELL_GDS) $(metal_lane_$*)/final/bvp_lane.gds build/bvp_row_builder/final/bvp_row_builder.gds,\
	  $(METAL_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(metal_lane_$*)/views/bvp_lane.lef \
	  build/bvp_row_builder/views/bvp_row_builder.lef $(METAL_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(METAL_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

# Picture of the changed nets over the cells around them, for the documents
$(addprefix metal-picture-,$(METAL_REVISIONS)): metal-picture-%:
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$(metal_out_$*)/bvp_top.def \
	  METAL_WIRES=$(metal_out_$*)/wires.txt METAL_IMAGE=$(metal_out_$*)/bvp_top.png \
	  METAL_SPARES="$$(grep -v '^#' $(metal_out_$*)/spares_used.txt | cut -d' ' -f1 | tr '\n' ' ')" \
	  $(PNR_PICTURE_TOOL) -no_splash -exit flow/eco/metal_picture.tcl > $(metal_out_$*)/picture.log 2>&1 \
	  || { tail -5 $(metal_out_$*)/picture.log; echo "metal-picture-$*: FAIL"; exit 1; }
	@grep "^metal picture:" $(metal_out_$*)/picture.log
	@convert $(metal_out_$*)/bvp_top.png -resize 800x -colors 64 doc/images/bvp_top_metal_$*.png
