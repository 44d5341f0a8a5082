# Row builder partition

export DESIGN_NAME = bvp_row_builder
export DESIGN_NICKNAME = bvp_row_builder
export PLATFORM = asap7

# Netlist, constraints and generated floorplan
export SYNTH_NETLIST_FILES = $(BVP_NETLIST)
export SDC_FILE = $(BVP_SDC)
export FLOORPLAN_TCL_DIR = $(BVP_BUILD)/bvp_row_builder/floorplan
include $(FLOORPLAN_TCL_DIR)/floorplan.mk

include $(BVP_FLOW)/common.mk

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# Hold repair on the routed layout
# The flow's extraction loads the long result nets with more ground
# capacitance than sign-off's, which reads their ends up to 6.8 ps worse
# (run record "Partition port hold budgets", section Gap). Those ends take
# 3 ps of target and 6.8 ps; flat timing gives them their context's margin.
export ROUTED_HOLD_MARGIN = 10

# Hold trim on sign-off's extraction
# The cell_ready budget of -41.8 ps leaves the ends of write_pointer_q and
# count_q[0] at 2.1 and 4.1 ps of hold on sign-off's extraction, and their
# setup cannot pay for a buffer (run record "Partition port hold budgets",
# section Respin). A slower flavour of their last gate costs about 16 ps of
# setup at SS for 4 ps of hold at FF, so the floor lets setup fall to 28 ps.
export HOLD_TRIM_MARGIN = 6
export HOLD_TRIM_SETUP_FLOOR = 28
