# Scan chain stitching

# Chains are cut per clock domain and ordered by location after the first
# global placement. Each domain gets at least one chain, and the rest go to
# the largest domains. Inside a domain the flops are split west to east into
# one group per chain, and each group is walked in rows of alternating
# direction.

set block [ord::get_db_block]
set band 6.0
set dbu [[$block getTech] getDbUnitsPerMicron]
source $::env(BVP_FLOW)/scan_procs.tcl

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Group the scan flops by clock root
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [::scan_clock_root $clock_net]
  dict lappend domains $root $inst
}

# Chains: the listed scan port bits, else every one. At the top, the low
# bits belong to the partitions' own chains.
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_ports $::env(SCAN_CHAINS)
} else {
  set chain_ports {}
  while {[$block findBTerm "scan_in\[[llength $chain_ports]\]"] ne "NULL"} {
    lappend chain_ports [llength $chain_ports]
  }
}
set chains [llength $chain_ports]
if {$chains == 0 || [dict size $domains] == 0} {
  error "scan stitch: $chains scan ports, [dict size $domains] clock domains"
}
if {[dict size $domains] > $chains} {
  error "scan stitch: [dict size $domains] clock domains ([dict keys $domains]) for $chains chains"
}

# Share the chains among the domains by size
set shares {}
foreach root [dict keys $domains] {
  dict set shares $root 1
}
set spare [expr {$chains - [dict size $domains]}]
while {$spare > 0} {
  set best ""
  set best_load 0
  dict for {root flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr shares $best
  incr spare -1
}

# Order each chain by location
set orders {}
foreach root [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [dict get $shares $root]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set rows {}
    foreach member $members {
      set row [expr {int([lindex $member 2] / ($band * $dbu))}]
      dict lappend rows $row $member
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set line [lreverse $line]
      }
      foreach member $line {
        lappend order [lindex $member 0]
      }
      set forward [expr {!$forward}]
    }
    lappend orders [list $root $order]
  }
}

# Stitch: scan_in to SI, QN to the next SI, the last QN through a gate and
# a buffer to scan_out
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach entry $orders index $chain_ports {
  lassign $entry root order
  set previous [::scan_port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drop whatever tied the scan output
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} {
    error "scan stitch: no port scan_out\[$index\]"
  }
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
          set net_type [[$other getNet] getSigType]
          if {$net_type ne "POWER" && $net_type ne "GROUND"} {
            set used 1
          }
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  # Gate the last scan output with scan_en, then buffer it to the port
  # The last flop of a chain has no reset, so the AND keeps scan_out at 0 in
  # functional mode, and the buffer gives the port a driver of its own. Both
  # are kept from repair, which would remove the buffer.
  set last [lindex $order end]
  set scan_en_net [[$last findITerm SE] getNet]
  lassign [$last getLocation] last_x last_y
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $gate_net
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
  set pin_box [$out_term getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "scan stitch: chain $index on $root, [llength $order] flops, gated by [$scan_en_net getName]"
}

# Tie the new gates and buffers to the supplies
global_connect

source $::env(BVP_FLOW)/hooks/spare_cells.tcl
