# Placement timing repair

# Repair setup once the placement is legal, so that the clock tree starts
# from the repaired database. Hold waits for the propagated clocks.
estimate_parasitics -placement

# Clock the clock gates early while the clocks are ideal
# The tree places each clock gate some levels above its registers, so that
# its clock pin comes CLOCK_GATE_EARLY ps before theirs. Without this the
# enable paths look that much better here than after the tree. A latency on
# a gate's clock pin also reaches the registers behind it, so every register
# clock pin is held at zero.
set gate_clocks {}
set register_clocks {}
if {[info exists ::env(CLOCK_GATE_EARLY)] && $::env(CLOCK_GATE_EARLY) > 0} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_clocks [get_pins [get_full_name $cell]/CLK]
  }
  set register_clocks [all_registers -clock_pins]
  set_clock_latency -[expr {double($::env(CLOCK_GATE_EARLY))}] $gate_clocks
  set_clock_latency 0 $register_clocks
  puts "place repair: [llength $gate_clocks] clock gates clocked $::env(CLOCK_GATE_EARLY) ps early"
}

repair_timing_helper -setup

if {[llength $gate_clocks] > 0} {
  unset_clock_latency $gate_clocks
  unset_clock_latency $register_clocks
}

# Keep repair off the nets of the listed input ports
# Hold repair would buffer such a net ahead of every branch to mend one of
# them, which costs the other branches setup that they do not have. The
# hold delay step after the tree mends the branch alone.
if {[info exists ::env(HOLD_FROZEN_PORTS)]} {
  set block [ord::get_db_block]
  foreach port $::env(HOLD_FROZEN_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "place repair: no net on port $port"
    }
    [$bterm getNet] setDoNotTouch 1
    puts "place repair: net [[$bterm getNet] getName] of port $port kept from repair"
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
