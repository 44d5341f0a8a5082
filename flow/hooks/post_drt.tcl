# Repair on the routed layout

# The estimates before routing put many hold ends tens of ps worse than the
# extraction does, so the earlier repairs aim at no margin and this stage
# mends, on extracted wires, every end under ROUTED_HOLD_MARGIN and every
# setup end under ROUTED_SETUP_MARGIN.
if {[info exists ::env(PNR_TOOL_TCL)] && $::env(PNR_TOOL_TCL) ne ""} {
  source $::env(PNR_TOOL_TCL)
}

# Read the constraints again on the extracted layout, so that the port
# budgets count from the mean clock arrival of the routed tree rather than
# from the estimate after the tree
# The timer sees an extraction only once it is written and read back, and the
# constraints pick the budgets' reference register when they are read. Read
# before the wires, that pick stood 9 ps late at FF in the lane (run record
# "Partition port hold budgets", section Gap).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set ::clock_tree_built 1
read_sdc $::env(BVP_SDC)
set_propagated_clock [all_clocks]
source $::env(PNR_REPAIR_TCL)
::routed_repair $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
