# Cutoff ECO on the routed lane

set platform $::env(ECO_PLATFORM)
set lib_dir $platform/lib/NLDM
set out_dir $::env(ECO_OUT_DIR)
set level $::env(ECO_LEVEL)

# Read both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Routing layers as the flow set them
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
source $platform/fastroute.tcl

# Remember every cell's place, for the count of moved cells
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Patch commands
set ::eco_new {}
set ::eco_touched {}
set ::eco_released {}

proc ::eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [::eco_odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "cutoff eco: no instance $name"
  }
  return $inst
}

proc ::eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "cutoff eco: no net $name"
  }
  return $net
}

# Names with brackets are kept escaped, as the netlist reader stores them;
# a plain bracket reads as a bus bit in the netlists written later
proc ::eco_odb_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc ::eco_cell {name master_name} {
  set name [::eco_odb_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cutoff eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_new $inst
  return $inst
}

proc ::eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc ::eco_connect {inst_name pin net_name} {
  set inst [::eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cutoff eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_released $old
    lappend ::eco_touched $old
    $iterm disconnect
  }
  set net [::eco_find_net $net_name]
  $iterm connect $net
  lappend ::eco_touched $net
}

# A new flop takes its clock and scan enable from a kept flop of the same
# clock; the chain is stitched once it is placed
proc ::eco_flop {name master_name neighbour_name} {
  set inst [::eco_cell $name $master_name]
  set neighbour [::eco_find_inst $neighbour_name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  lappend ::eco_flops [list $inst $neighbour]
}

proc ::eco_rename {old new} {
  set inst [::eco_find_inst $old]
  if {![$inst rename [::eco_odb_name $new]]} {
    error "cutoff eco: cannot rename $old to $new"
  }
}

proc ::eco_remove {name} {
  set inst [::eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::eco_released [$iterm getNet]
      lappend ::eco_touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

set ::eco_flops {}
source $::env(ECO_PATCH)
puts "cutoff eco: [llength $::eco_new] cells added by the patch"

# Sweep the gates that lost their last load
proc ::eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      incr count
    }
  }
  return $count
}

set swept {}
set pending $::eco_released
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {$net getName}] || [$net isSpecial] || [::eco_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $master_name]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [::eco_loads [$iterm getNet]] > 0} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  lappend swept "[$driver getName] $master_name"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach other $inputs {
    lappend ::eco_touched $other
    lappend pending $other
  }
}
puts "cutoff eco: [llength $swept] dead gates swept"
foreach line $swept {
  puts "cutoff eco: swept $line"
}

# Start each new cell at the mean place of the kept cells it connects to,
# new neighbours after them
proc ::eco_mean_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new $inst] < 0 && [$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $::eco_new
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set place [::eco_mean_place $inst $placed]
    if {$place eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "cutoff eco: [llength $waiting] new cells connect to nothing placed"
}

# Stitch each new flop behind the nearest kept flop whose scan output goes
# straight to the next scan input
proc ::eco_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a leaf net: the port or clock gate behind its buffers
proc ::eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "none" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "none"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $::eco_new $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach entry $::eco_flops {
  lassign $entry flop neighbour
  lassign [$flop getLocation] x y
  set clock [[$flop findITerm CLK] getNet]
  set ranked {}
  foreach other $scan_flops {
    lassign [$other getLocation] other_x other_y
    lappend ranked [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set stitched 0
  foreach candidate [lsort -integer -index 1 $ranked] {
    set other [lindex $candidate 0]
    set successor [::eco_successor $other]
    if {$successor eq ""} {
      continue
    }
    # An inverter behind the new flop keeps the chain's polarity, since
    # the scan flop has only an inverted output
    set previous [[$other findITerm QN] getNet]
    set number [llength $::eco_new]
    set inverter [::eco_cell "eco_cutoff_scan_inv_$number" INVx1_ASAP7_75t_R]
    set inverted [odb::dbNet_create $block "eco_cutoff_scan_net_$number"]
    [$inverter findITerm A] connect [[$flop findITerm QN] getNet]
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation {*}[$flop getLocation]
    $inverter setPlacementStatus PLACED
    $successor disconnect
    $successor connect $inverted
    [$flop findITerm SI] connect $previous
    lappend ::eco_touched $previous [[$flop findITerm QN] getNet] $inverted
    puts "cutoff eco: [$flop getName] stitched after [$other getName], before [[$successor getInst] getName],\
      [format %.1f [expr {double([lindex $candidate 1]) / $dbu}]] um away"
    set stitched 1
    break
  }
  if {!$stitched} {
    error "cutoff eco: no chain place for [$flop getName]"
  }

  # Clock from the leaf of the nearest kept flop under the same root
  set root [::eco_clock_root $clock]
  set best ""
  set best_distance 0
  foreach other $scan_flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[::eco_clock_root [[$other findITerm CLK] getNet]] eq $root} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  lappend ::eco_touched $clock $leaf
  puts "cutoff eco: [$flop getName] on clock leaf [$leaf getName] under $root, beside [$best getName],\
    [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Legalize the new cells only
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new $inst] < 0 && [$inst isPlaced]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Supplies of the new cells
global_connect

# Repair setup on the new cells only: every kept cell and every net without
# a pin of a new cell is held untouched, so that sizing and rebuilding stay
# inside the patch. With the nets free, setup repair on the release 1.1 lane
# put 31 buffers on the lane's own beat bus, configuration and register file
# inputs.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set patch_nets {}
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]

# Bring the patch's nets within the slew and load limits first. A held
# driver keeps its size, so a patch that loads a kept net far from its
# driver needs a buffer on that net: on the lane of run clean-11 an INVxp33
# drove eight new gates about 40 um away at 769 ps of slew, and setup repair
# without buffers ended at -111 ps.
repair_design

# Leave hold out of setup repair, then pad the patch's own hold ends
# On the placement estimate the held beat bus registers miss hold by a few
# ps, which sign-off does not see, and setup repair takes itself back when
# hold gets any worse. Rebuilding the patch's cones without buffers keeps the
# ECO within its 150 added cells; with buffers it took 22 to 24 more.
set hold_ends [all_registers -data_pins]
set_false_path -hold -to $hold_ends
repair_timing -setup -setup_margin 0 -skip_gate_cloning -remap -skip_buffering
unset_path_exceptions -hold -to $hold_ends
repair_timing -hold -hold_margin 4
set ::eco_new [lmap inst $::eco_new {if {[catch {$inst getName}]} continue; set inst}]
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $::eco_new $inst] < 0} {
    lappend ::eco_new $inst
  }
}
puts "cutoff eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::eco_touched [$iterm getNet]
    }
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new $inst] < 0 && [$inst isPlaced]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Reroute every net whose pins changed or moved
set rerouted {}
foreach net $::eco_touched {
  if {[catch {$net getName}]} {
    continue
  }
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] $net
  }
}
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cutoff eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Timing of the patch before routing, both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -or_seed 1 -verbose 1

# Fill and supplies
filler_placement [list FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
global_connect
check_placement

# Count added and moved cells against the base
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
}
puts "cutoff eco: [llength $::eco_new] cells added, $moved names at another place (renamed registers and fill included)"

# Parasitics and timing of the routed patch
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$level.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Final database and its copies
write_db $out_dir/$level.odb
write_def $out_dir/$level.def
write_verilog $out_dir/$level.v
write_sdc $out_dir/$level.sdc
puts "cutoff eco: wrote $out_dir/$level.odb"
