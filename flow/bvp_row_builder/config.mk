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
