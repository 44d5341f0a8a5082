# Hold repair on the routed layout

# The estimates before routing put many hold ends tens of ps worse than the
# extraction does, so the earlier repairs aim at no margin and this stage
# mends, on extracted wires, every end under ROUTED_HOLD_MARGIN.
if {[info exists ::env(PNR_TOOL_TCL)] && $::env(PNR_TOOL_TCL) ne ""} {
  source $::env(PNR_TOOL_TCL)
}

# Read the constraints again on the extracted layout, so that port budgets
# count from the same mean clock arrival as sign-off's. The copy that the
# router reads took its reference register from the estimate after the tree.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(BVP_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
