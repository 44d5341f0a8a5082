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

# Keep repair off the paths from the listed input ports to output ports
# The layout tool times these port-to-port paths against the reference
# register's clock derated early at one end and late at the other, which
# sign-off does not, and its hold repair bought a false hold miss with setup
# that the paths do not have. The nets from each port through its gates up
# to the first register are frozen. The hold delay step after the tree mends
# a register branch alone.
if {[info exists ::env(HOLD_FROZEN_PORTS)]} {
  set block [ord::get_db_block]
  foreach port $::env(HOLD_FROZEN_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "place repair: no net on port $port"
    }
    set frozen {}
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[lsearch -exact $frozen $net] >= 0} {
        continue
      }
      lappend frozen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock] || [$inst findITerm CLK] ne "NULL"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {[llength $frozen] > 64} {
      error "place repair: port $port reaches [llength $frozen] nets before a register"
    }
    foreach net $frozen {
      $net setDoNotTouch 1
    }
    puts "place repair: [llength $frozen] nets from port $port kept from repair"
  }
}

detailed_placement
check_placement -verbose

# Hold the clock gates where they were placed
# The tree builder moves each clock gate toward its registers, up to 100 um
# from the logic of its enable, and the enable paths from the ports then
# missed by 200 ps before repair.
if {[info exists ::env(CLOCK_GATE_FIXED)] && $::env(CLOCK_GATE_FIXED)} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "place repair: $count clock gates held in place"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
