# Top level with the partitions as blocks

export DESIGN_NAME = bvp_top
export DESIGN_NICKNAME = bvp_top
export PLATFORM = asap7

# Netlist, constraints and generated floorplan
export SYNTH_NETLIST_FILES = $(BVP_NETLIST)
export SDC_FILE = $(BVP_SDC)
export FLOORPLAN_TCL_DIR = $(BVP_BUILD)/bvp_top/floorplan
include $(FLOORPLAN_TCL_DIR)/floorplan.mk

include $(BVP_FLOW)/common.mk

# Partitions, from their own final databases
export PARTITION_VIEWS = $(BVP_BUILD)/bvp_lane/views $(BVP_BUILD)/bvp_row_builder/views
export ADDITIONAL_LEFS = $(BVP_BUILD)/bvp_lane/views/bvp_lane.lef \
                         $(BVP_BUILD)/bvp_row_builder/views/bvp_row_builder.lef
export ADDITIONAL_GDS = $(BVP_BUILD)/bvp_lane/final/bvp_lane.gds \
                        $(BVP_BUILD)/bvp_row_builder/final/bvp_row_builder.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(BVP_BUILD)/bvp_lane/views/bvp_lane_slow.lib \
                        $(BVP_BUILD)/bvp_row_builder/views/bvp_row_builder_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(BVP_BUILD)/bvp_lane/views/bvp_lane_fast.lib \
                        $(BVP_BUILD)/bvp_row_builder/views/bvp_row_builder_fast.lib

# Clock tree
# The partitions' clock pins are sinks of the tree and get their insertion
# delay after it. The skew limit keeps the tree builder from moving them for
# timing.
export CTS_BLOCK_SINKS = bvp_lane bvp_row_builder
export CTS_BLOCK_TARGET = -10
export CTS_ARGS = -max_skew 20

# Setup repair
# After the tree the top repairs setup on the estimate with 15 ps in hand for
# what routing takes, and the routed stage repairs it again on extraction.
export SETUP_SLACK_MARGIN = 15

# Slew
# The top repairs slew only at placement, from the estimate, and routed
# beat-bus nets into the lanes came out 2 ps over the lanes' 320 ps pin limit
# at SS (run signoff-bvp_top-4). Repair aims 10% below the limits.
export SLEW_MARGIN = 10

# Scan: the top's own chains are bits 10 and 11, and the synchronizer
# stages stay plain flops
export SCAN_CHAINS = 10 11
export SCAN_EXCLUDE = *_sync.stage*

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
