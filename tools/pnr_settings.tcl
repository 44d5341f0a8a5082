# Repair settings of laypnr

# Repair every end within reach. At the top, scan_en is timed at the
# functional clock in the layout flow and misses it across the die, and
# repair would otherwise stop at that worst end.
set_opt_config -close_reachable 1
