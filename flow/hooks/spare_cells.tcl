# Spare cells

source $::env(BVP_FLOW)/spare_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Refuse a database that holds spares already, since the plan would then
# stand on top of them
foreach inst [$block getInsts] {
  if {[string match $::spare_prefix* [$inst getName]]} {
    error "spare cells: [$inst getName] is in the database before the stage"
  }
}

set start [clock milliseconds]
set plan [::spare_plan $block]
puts [format "spare cells: %d groups (%d on the %.2f um grid), %.1f um from the farthest of %d row points to a group" \
        [dict get $plan groups] [dict get $plan tiles] [expr {double([dict get $plan pitch]) / $dbu}] \
        [expr {[dict get $plan reach] / $dbu}] [dict get $plan samples]]

# Place every cell on its planned site, in the row's orientation, and fix it
# (FIRM in the database, FIXED in DEF)
set ties {}
foreach cell [dict get $plan cells] {
  lassign $cell name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  regexp "^(${::spare_prefix}g\\d+)_" $name -> group

  # Tie every input to the group's tie cell
  if {[string match *_tielo_* $name]} {
    set net [odb::dbNet_create $block ${group}_tie]
    [$inst findITerm L] connect $net
    dict set ties $group $net
  } else {
    set net [dict get $ties $group]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
  }
}
global_connect

# Hold the gates, ties and tie nets from repair, once they are connected.
# The flops stay free, because a dont_touch flop stops the tree builder
# (ODB-0370). The platform bars every scan flop from repair, and the fixed
# status holds their place.
set flops 0
foreach cell [dict get $plan cells] {
  lassign $cell name master_name
  if {[string match SDF* $master_name]} {
    incr flops
  } else {
    [$block findInst $name] setDoNotTouch 1
  }
}
dict for {group net} $ties {
  $net setDoNotTouch 1
}

# Check the result against the plan
set problems [::spare_problems $block]
foreach problem $problems {
  puts "spare cells: $problem"
}
if {[llength $problems] > 0} {
  error "spare cells: [llength $problems] problems after placing the spares"
}

# Area of what was added
set area 0.0
foreach cell [dict get $plan cells] {
  set master [$db findMaster [lindex $cell 1]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare cells: %d cells (%d flops) in %d groups, %.1f um2, placed and checked in %.1f s" \
        [llength [dict get $plan cells]] $flops [dict get $plan groups] $area \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
