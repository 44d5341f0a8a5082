# Clock tree completion and timing repair

set block [ord::get_db_block]

# Hang each SRAM clock pin on the register tree that comes from the same
# root net. Each pin gets a clock buffer of its own, fed from the net above
# the nearest leaf buffer, so that it sits at the registers' depth. An SRAM
# clock pin loads 25 fF, and hung on a register leaf it took that leaf's
# slew past 100 ps at the typical corner.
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

if {[info exists ::sram_clock_pins]} {
  set leaf_cache {}
  set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set core [$block getCoreArea]
  set count 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    if {![dict exists $leaf_cache $root_name]} {
      dict set leaf_cache $root_name [::leaf_nets_of $root_name]
    }
    set sram_pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$sram_pin getAvgXY] found pin_x pin_y

    # Find the leaf buffer nearest the pin and take its input net
    set feed [$block findNet $root_name]
    set best_distance -1
    foreach net [dict get $leaf_cache $root_name] {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set feed [[$driver findITerm A] getNet]
          set best_distance $distance
        }
      }
    }

    # Drive the pin from its own buffer beside it
    # Name the net apart from its buffer, because a netlist reader refuses a
    # cell and a signal of one name
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$count"]
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $sram_pin connect $net
    $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] \
      [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins joined to register leaves"
}

# Restitch the scan chains along the tree, ahead of repair, so that every
# new hop gets its hold repair here
source $::env(BVP_FLOW)/hooks/scan_restitch.tcl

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

# Pad only the hold ends that miss the margin: the estimate puts most ends
# worse than the extraction does, and the routed stage mends the rest
source $::env(PNR_REPAIR_TCL)
repair_timing_helper {*}$::hold_repair_args

# Put back the input port buffers that repair took out
# Setup repair removes buffers that timing does not need, and took the port
# buffer of result_valid[3] in run row-builder-final-10. Every port keeps one.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && ([string match BUF* $master] || [string match HB* $master])} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer
  lappend restored [$bterm getName]
}
puts "port buffers: [llength $restored] put back $restored"

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
