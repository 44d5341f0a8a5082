# Repair steps of laypnr for every level

# Arguments of hold repair after the tree: pad only the ends that miss the
# margin, since laypnr also pads ends that meet it narrowly
set ::hold_repair_args {-hold_missed_only}

# Repair setup and hold on the routed layout, extracting and routing again
# as it goes
proc ::routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
}
