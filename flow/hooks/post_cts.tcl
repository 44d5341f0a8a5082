# Clock tree completion and timing repair

set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest leaf of the register tree that
# comes from the same root net
proc ::leaf_nets_of {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc ::net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

if {[info exists ::sram_clock_pins]} {
  set leaf_cache {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    if {![dict exists $leaf_cache $root_name]} {
      dict set leaf_cache $root_name [::leaf_nets_of $root_name]
    }
    set inst [$block findInst $inst_name]
    set bbox [$inst getBBox]
    set pin_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set pin_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set best [$block findNet $root_name]
    set best_distance -1
    foreach net [dict get $leaf_cache $root_name] {
      lassign [::net_centre $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm $pin_name] connect $best
  }
  puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins joined to register leaves"
}

# Load the layout tool's own repair settings
if {[info exists ::env(PNR_TOOL_TCL)] && $::env(PNR_TOOL_TCL) ne ""} {
  source $::env(PNR_TOOL_TCL)
}

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival, then repair
set ::clock_tree_built 1
read_sdc $::env(BVP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the partitions' clock pins to their insertion delay
if {[info exists ::env(CTS_BLOCK_SINKS)] && $::env(CTS_BLOCK_SINKS) ne ""} {
  source $::env(BVP_FLOW)/hooks/block_clock.tcl
}

repair_timing_helper

# Delay the branches that repair leaves
if {[info exists ::env(HOLD_DELAY_ENDS)] && $::env(HOLD_DELAY_ENDS) ne ""} {
  source $::env(BVP_FLOW)/hooks/hold_delay.tcl
}

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
