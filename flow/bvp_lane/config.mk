# Pooling lane partition

export DESIGN_NAME = bvp_lane
export DESIGN_NICKNAME = bvp_lane
export PLATFORM = asap7

# Netlist, constraints and generated floorplan
export SYNTH_NETLIST_FILES = $(BVP_NETLIST)
export SDC_FILE = $(BVP_SDC)
export FLOORPLAN_TCL_DIR = $(BVP_BUILD)/bvp_lane/floorplan
include $(FLOORPLAN_TCL_DIR)/floorplan.mk

include $(BVP_FLOW)/common.mk

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# Hold repair on the routed layout
# Once the routed stage reads its constraints after the wires, sign-off
# still reads the lane's port ends up to 2.3 ps worse than the flow, from
# the flow's extraction (run record "Partition port hold budgets", section
# Gap): 3 ps of target, 3.4 ps for flat timing and 2.3 ps.
export ROUTED_HOLD_MARGIN = 9
