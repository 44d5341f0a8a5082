# Clock pins of hardened partitions

# Each partition's clock pin must be reached earlier than the top's own
# registers by the partition's insertion delay, the mean clock arrival at its
# registers that its views were written with. The tree builder balances the
# pin against the latest arrival in the partition's timing model instead, so
# the pin comes early, and clock buffers are put in front of it until the
# slow corner is within one buffer's step of CTS_BLOCK_TARGET. The fast
# corner is reported.
#
# The target is below zero because the estimate after the tree, timing repair
# (which may move the tree within its skew limit) and the extracted routing
# bring the pins about 15 to 30 ps later at the slow corner against the
# registers. The final report gives the offsets that the layout reached.

set view_dirs $::env(PARTITION_VIEWS)
set corners {slow fast}
set step_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set most_cells 12
set target [expr {[info exists ::env(CTS_BLOCK_TARGET)] ? $::env(CTS_BLOCK_TARGET) : 0}]
source $::env(BVP_FLOW)/hooks/buffer_procs.tcl
source $::env(BVP_FLOW)/clock_procs.tcl

# Read the insertion delays of the views
set insertion [::read_insertion_delays $::env(CTS_BLOCK_SINKS) $view_dirs $corners]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CTS_BLOCK_SINKS)} {
    continue
  }
  dict for {clock delays} [dict get $insertion $master] {
    set pin "[$inst getName]/$clock"
    estimate_parasitics -placement
    set offsets [::block_clock_offsets $pin $clock $delays]
    puts [format "block clock: %s starts %.1f ps (slow) and %.1f ps (fast) from the mean" \
            $pin [dict get $offsets slow] [dict get $offsets fast]]

    # Add one buffer at a time, sized to bring the slow offset nearest zero
    set count 0
    while {[dict get $offsets slow] < $target && $count < $most_cells} {
      set name "[$inst getName]_${clock}_delay"
      set buffer [insert_buffer -buffer_cell [lindex $step_cells 0] -load_pins [get_pins $pin] \
                    -buffer_name $name -net_name $name]
      set best ""
      set best_offsets $offsets
      foreach cell $step_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set try [::block_clock_offsets $pin $clock $delays]
        if {abs([dict get $try slow] - $target) < abs([dict get $best_offsets slow] - $target)} {
          set best $cell
          set best_offsets $try
        }
      }
      if {$best eq ""} {
        ::remove_inserted_buffer [$block findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        break
      }
      replace_cell $buffer $best
      set_dont_touch $buffer
      set offsets $best_offsets
      incr count
      if {[dict get $offsets slow] < $target && $best ne [lindex $step_cells end]} {
        break
      }
    }
    puts [format "block clock: %s gets %d buffers, %.1f ps (slow) and %.1f ps (fast) from the mean" \
            $pin $count [dict get $offsets slow] [dict get $offsets fast]]
  }
}
estimate_parasitics -placement
