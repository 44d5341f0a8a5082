# Metal-only change of the routed top

set out_dir $::env(METAL_OUT_DIR)
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(METAL_THREADS)

set ::metal_changed_nets {}
set ::metal_used_spares {}

proc ::metal_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Take a spare off its tie net and join it to the logic. Only the used spare
# and, while its pins move, its tie net lose their dont_touch.
proc ::metal_reconnect {block name output output_net inputs} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "metal eco: $name is not a spare of the start"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    error "metal eco: $name is not fixed"
  }
  regexp {^(spare_g\d+)_} $name -> group
  set tie [$block findNet ${group}_tie]
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $tie} {
      error "metal eco: $name/$pin is not on ${group}_tie"
    }
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [::metal_net $block $net_name]
    lappend ::metal_changed_nets $net_name
  }
  set iterm [$inst findITerm $output]
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $name/$output drives [[$iterm getNet] getName] already"
  }
  $iterm connect [::metal_net $block $output_net]
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  lappend ::metal_changed_nets ${group}_tie $output_net
  lappend ::metal_used_spares $name
  puts "metal eco: $name joins $inputs, drives $output_net"
}

# Move a load pin to a new driver's net
proc ::metal_move_load {block name pin net_name} {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [::metal_net $block $net_name]
  lappend ::metal_changed_nets [$old getName] $net_name
  puts "metal eco: $name/$pin moves from [$old getName] to $net_name"
}

# Connections
set cells_before [llength [$block getInsts]]
source $::env(METAL_PATCH)
if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the patch changed the cell count"
}
set changed [lsort -unique $::metal_changed_nets]
puts "metal eco: [llength $::metal_used_spares] spares used, [llength $changed] nets to route: $changed"

# Hold every other net as special wiring, so that the router sees its
# shapes as fixed and routes only the changed nets
set held 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[lsearch -exact -sorted $changed [$net getName]] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as fixed wiring"

# Route the changed nets
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -allow_congestion -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set report [open $out_dir/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "metal eco: $violations router violations"

# The rerouted nets with their lengths, and their wires for the picture
set list [open $out_dir/nets_rerouted.txt w]
set shapes [open $out_dir/wires.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($dbu)}]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        puts $shapes "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  puts $list [format "%s %.2f" $name $length]
}
close $list
close $shapes
write_def $out_dir/routed_nets.def
puts "metal eco: wrote $out_dir/routed_nets.def"
