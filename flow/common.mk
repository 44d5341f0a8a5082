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
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BVP_FLOW)/hooks/pre_grt.tcl

# Reports
export SKIP_REPORT_METRICS = 1
