# Scan restitch on the clock tree

# The placement stitch orders each chain by location before any tree exists,
# so most of its hops join flops on different leaves and need hold buffers
# for the skew between them. Here every domain's flops are taken again in
# the order of the built tree: leaves as a depth-first walk from the root,
# children nearest first, and the flops of a leaf by a nearest-neighbour walk.
# The domain's chains keep their ports, their count and their lengths, and
# the chain-end gate and buffer keep their names. Buffers that served only a
# discarded hop are removed with their nets. Spare cells (prefix spare_) are
# left alone and checked.

set block [ord::get_db_block]
source $::env(BVP_FLOW)/scan_procs.tcl
source $::env(BVP_FLOW)/spare_procs.tcl

# Setup repair can also rebuffer a hop with a pair of inverters
proc ::restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}

proc ::restitch_is_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc ::restitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net through buffers to the scan inputs and chain-end gate it feeds
proc ::restitch_scan_targets {net index} {
  set targets {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [::restitch_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [::restitch_is_scan_flop $inst]} {
        lappend targets $iterm
      } elseif {$pin eq "A" && [$inst getName] eq "scan_out_gate_$index"} {
        lappend targets $iterm
      } elseif {[::restitch_is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $targets
}

# Trace one chain from its scan_in port to its chain-end gate
proc ::restitch_trace {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: scan_in\[$index\] is missing or open"
  }
  set head [$port getNet]

  # Step past the port's buffers
  # The chain is stitched from the last net behind them that keeps the
  # port's polarity.
  set inverted 0
  set net $head
  while 1 {
    set loads [::restitch_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![::restitch_is_buffer $inst]} {
      break
    }
    set inverter [string match INV* [[$inst getMaster] getName]]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      break
    }
    set inverted [expr {$inverted ^ $inverter}]
    if {!$inverted} {
      set head $net
    }
  }
  set flops {}
  set seen {}
  set net $head
  while 1 {
    set targets [::restitch_scan_targets $net $index]
    if {[llength $targets] != 1} {
      error "scan restitch: chain $index reaches [llength $targets] scan inputs after [llength $flops] flops"
    }
    set inst [[lindex $targets 0] getInst]
    if {[$inst getName] eq "scan_out_gate_$index"} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "scan restitch: chain $index reaches [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan restitch: chain $index stops at [$inst getName], whose QN is open"
    }
  }
  return [list $head $flops]
}

# Walk the tree of a clock net depth first and list the flops of the leaves
proc ::restitch_tree_order {net members cursor_name} {
  upvar $cursor_name cursor
  set order {}
  set sinks {}
  set children {}
  foreach iterm [::restitch_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $members [$inst getName]]} {
      lappend sinks $inst
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL"} {
      set out [$inst findITerm GCLK]
    }
    if {$out ne "NULL" && [$out getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend children $inst
    }
  }

  # Leaf flops, nearest first from where the chain stands
  while {[llength $sinks] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $sinks {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set inst [lindex $sinks $best]
    set sinks [lreplace $sinks $best $best]
    lappend order $inst
    set cursor [$inst getLocation]
  }

  # Branches, nearest first
  while {[llength $children] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $children {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $cursor 0]) + abs($y - [lindex $cursor 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set inst [lindex $children $best]
    set children [lreplace $children $best $best]
    set out [$inst findITerm Y]
    if {$out eq "NULL"} {
      set out [$inst findITerm GCLK]
    }
    lappend order {*}[::restitch_tree_order [$out getNet] $members cursor]
  }
  return $order
}

# Remove buffers left driving nothing, and their nets, back to a real driver
proc ::restitch_prune {block net} {
  set removed 0
  while {$net ne "NULL" && [llength [::restitch_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![::restitch_is_buffer $driver] || [$driver isDoNotTouch]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Check the spares before anything is touched
set problems [::spare_problems]
if {[llength $problems] > 0} {
  error "scan restitch: spare cells are not as placed: [join [lrange $problems 0 9] {; }]"
}

# Chains of this level and the flops on each
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_ports $::env(SCAN_CHAINS)
} else {
  set chain_ports {}
  while {[$block findBTerm "scan_in\[[llength $chain_ports]\]"] ne "NULL"} {
    lappend chain_ports [llength $chain_ports]
  }
}
set domains {}
set heads {}
set on_chains 0
foreach index $chain_ports {
  lassign [::restitch_trace $block $index] head flops
  if {[llength $flops] == 0} {
    error "scan restitch: chain $index holds no flops"
  }
  set root [::scan_clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  foreach inst $flops {
    if {[::scan_clock_root [[$inst findITerm CLK] getNet]] ne $root} {
      error "scan restitch: chain $index mixes clock roots at [$inst getName]"
    }
  }
  dict lappend domains $root $index
  dict set heads $index $head
  dict set lengths $index [llength $flops]
  dict set members_of $index $flops
  incr on_chains [llength $flops]
}

# Every scan flop must be on a chain already
set scan_flops 0
foreach inst [$block getInsts] {
  if {[::restitch_is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$scan_flops != $on_chains} {
  error "scan restitch: $scan_flops scan flops, $on_chains on the chains"
}

# Take every hop apart, then prune the buffers that served only those hops
set old_feeds {}
dict for {index flops} $members_of {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_feeds [[$si getNet] getName]
    }
    $si disconnect
  }
  # The chain-end gate is dont_touch against repair, so lift that while it is rewired
  set gate [$block findInst "scan_out_gate_$index"]
  $gate setDoNotTouch 0
  set gate_a [$gate findITerm A]
  if {[$gate_a getNet] ne "NULL"} {
    lappend old_feeds [[$gate_a getNet] getName]
  }
  $gate_a disconnect
}

# Order each domain along its tree and cut it into its chains
set hops 0
set leaf_hops 0
dict for {root indices} $domains {
  set members {}
  dict for {index flops} $members_of {
    if {$index in $indices} {
      foreach inst $flops {
        dict set members [$inst getName] 1
      }
    }
  }
  set root_term [$block findBTerm $root]
  if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} {
    error "scan restitch: clock root $root is no port with a net"
  }
  set core [$block getCoreArea]
  set cursor [list [$core xMin] [$core yMin]]
  set order [::restitch_tree_order [$root_term getNet] $members cursor]
  if {[llength $order] != [dict size $members]} {
    error "scan restitch: the tree of $root reaches [llength $order] of [dict size $members] flops"
  }

  set start 0
  foreach index [lsort -integer $indices] {
    set length [dict get $lengths $index]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [dict get $heads $index]
    set previous_leaf ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} {
        incr leaf_hops
      }
      incr hops
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }

    # Move the chain-end gate beside the new last flop
    set last [lindex $chain end]
    set gate [$block findInst "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    set gate_b [$gate findITerm B]
    $gate_b disconnect
    $gate_b connect [[$last findITerm SE] getNet]
    lassign [$last getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    puts "scan restitch: chain $index on $root, $length flops, last [$last getName]"
  }
}

set removed 0
foreach name [lsort -unique $old_feeds] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [::restitch_prune $block $net]
  }
}

# Trace the chains again and check the spares
set traced 0
foreach index $chain_ports {
  lassign [::restitch_trace $block $index] head flops
  if {[llength $flops] != [dict get $lengths $index]} {
    error "scan restitch: chain $index has [llength $flops] flops after the restitch, [dict get $lengths $index] before"
  }
  incr traced [llength $flops]
}
set problems [::spare_problems]
if {[llength $problems] > 0} {
  error "scan restitch: spare cells are not as placed: [join [lrange $problems 0 9] {; }]"
}
puts [format "scan restitch: %d flops on %d chains, %d of %d hops within a leaf (%.1f%%), %d hop buffers removed" \
        $traced [llength $chain_ports] $leaf_hops $hops [expr {100.0 * $leaf_hops / $hops}] $removed]
