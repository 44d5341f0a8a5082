# Settings shared by every level

# Libraries: the netlist mixes three threshold flavors, RVT first so that
# flops, taps and clock buffers come from it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export FOOTPRINT_TCL = $(FLOORPLAN_TCL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_TCL_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOORPLAN_TCL_DIR)/tapcell.tcl
export PDN_TCL = $(FLOORPLAN_TCL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BVP_FLOW)/hooks/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_TCL = $(BVP_FLOW)/hooks/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BVP_FLOW)/hooks/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(BVP_FLOW)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(BVP_FLOW)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0

# Hold repair
# After the tree, repair pads only the ends that miss hold on the estimate:
# from the tree to the extracted layout the median end gains 0.1 to 1.0 ps
# (release 1.0, runs/clock-measure-1.0), so any margin there is mostly
# given back. The routed stage then mends every end under ROUTED_HOLD_MARGIN
# on extracted wires: 3 ps of target, 3.4 ps that flat timing takes in the
# shift mode and 1.5 ps from the flow's extraction to sign-off's.
export HOLD_SLACK_MARGIN = 0
export ROUTED_HOLD_MARGIN = 8

# Setup on the routed layout
# Fill and the final extraction took up to 20 ps from the row builder's
# cell_ready paths after the routed stage had met them at 1 ps (run
# respin-row-builder-4). Aimed 35 ps past zero, that stage brought the final
# report to 35.1 ps (respin-row-builder-8).
export ROUTED_SETUP_MARGIN = 35

# Global route
# Repair waits for the routed stage's extraction
export PRE_GLOBAL_ROUTE_TCL = $(BVP_FLOW)/hooks/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(BVP_FLOW)/hooks/post_drt.tcl

# Reports
export SKIP_REPORT_METRICS = 1
