# Placement timing repair

# Repair setup once the placement is legal, so that the clock tree starts
# from the repaired database. Hold waits for the propagated clocks.
estimate_parasitics -placement

repair_timing_helper -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
