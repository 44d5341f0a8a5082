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

# Clock gates
# The tree clocks the input clock gates about 180 ps before the registers at
# the slow corner (200 ps with the derates), and the enables from
# frame_serial have no slack to spare. The placement repair sees them that
# early.
export CLOCK_GATE_EARLY = 200
export CLOCK_GATE_FIXED = 1

# Hold
# rst_n clears the cell outputs through one gate, so that they fall as soon as
# the reset asserts, and these paths are not timed. Hold repair padded the
# port's net for the local reset register, which slows that edge, so the nets
# from the port up to the registers are kept from repair, and the branch to
# the local reset register gets its own delay cells.
export HOLD_FROZEN_PORTS = rst_n
export HOLD_DELAY_ENDS = rst_local_n$$_DFF_P_/D

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
