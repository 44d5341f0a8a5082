# Hold delay cells on named branches

# Timing repair buffers a net after its driver, so that an input whose other
# branches have no setup slack to give gets no hold repair at all. Each
# endpoint listed in HOLD_DELAY_ENDS gets delay cells on its own branch
# instead: in front of a register pin, or in front of the cell that drives an
# output port. Cells are tried from the list in HOLD_DELAY_CELLS, and one is
# kept if it gives the most hold slack that setup can spare. The targets are
# HOLD_DELAY_MARGIN and HOLD_DELAY_SETUP_MARGIN, else the flow's margins.

set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
if {[info exists ::env(HOLD_DELAY_MARGIN)]} {
  set hold_margin $::env(HOLD_DELAY_MARGIN)
}
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
if {[info exists ::env(HOLD_DELAY_SETUP_MARGIN)]} {
  set setup_margin $::env(HOLD_DELAY_SETUP_MARGIN)
}
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
                 HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set delay_cells $::env(HOLD_DELAY_CELLS)
}
set most_cells 8
source $::env(BVP_FLOW)/hooks/buffer_procs.tcl

# Worst slack in ps over every corner at an endpoint, or 1e6 if unconstrained
proc ::hold_delay_slack {target side} {
  set ends [find_timing_paths -to $target -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

set block [ord::get_db_block]
set inserted 0
foreach end $::env(HOLD_DELAY_ENDS) {
  # Find the pin to put the cells in front of
  set port [$block findBTerm $end]
  if {$port ne "NULL"} {
    set target [get_ports $end]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "hold delay: no cell drives port $end"
    }
    set load_pin "[$driver getName]/A"
  } else {
    set target [get_pins $end]
    set load_pin $end
  }

  estimate_parasitics -placement
  set hold [::hold_delay_slack $target min]
  set setup [::hold_delay_slack $target max]
  puts [format "hold delay: %s starts at hold %.1f ps, setup %.1f ps" $end $hold $setup]

  set count 0
  while {$hold < $hold_margin && $count < $most_cells} {
    # Lift a frozen net for the insertion alone
    set name [string map {/ _ $ _ . _ [ _ ] _} $end]
    set load_net [[$block findITerm $load_pin] getNet]
    set frozen [$load_net isDoNotTouch]
    $load_net setDoNotTouch 0
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $load_pin] \
                -buffer_name hold_delay_$name -net_name hold_delay_$name]
    $load_net setDoNotTouch $frozen

    # Try each cell, and keep the first that meets hold or else the one
    # that gives the most hold slack within the setup margin
    set best ""
    set best_hold $hold
    set best_setup $setup
    foreach cell $delay_cells {
      replace_cell $inst $cell
      estimate_parasitics -placement
      set try_hold [::hold_delay_slack $target min]
      set try_setup [::hold_delay_slack $target max]
      if {$try_setup < $setup_margin} {
        break
      }
      if {$try_hold > $best_hold} {
        set best $cell
        set best_hold $try_hold
        set best_setup $try_setup
      }
      if {$try_hold >= $hold_margin} {
        break
      }
    }
    if {$best eq ""} {
      ::remove_inserted_buffer [$block findInst [get_full_name $inst]]
      estimate_parasitics -placement
      puts "hold delay: $end has no setup slack for another cell"
      break
    }
    replace_cell $inst $best
    set_dont_touch $inst
    estimate_parasitics -placement
    set hold [::hold_delay_slack $target min]
    set setup [::hold_delay_slack $target max]
    incr count
    incr inserted
    puts [format "hold delay: %s gets %s, hold %.1f ps, setup %.1f ps" $end $best $hold $setup]
    if {$best ne [lindex $delay_cells end] && $hold < $hold_margin} {
      break
    }
  }
  if {$hold < $hold_margin} {
    puts [format "hold delay: %s misses the hold margin, hold %.1f ps" $end $hold]
  }
}
puts "hold delay: $inserted cells inserted"
