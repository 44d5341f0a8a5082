# Clock-pin slew at the typical corner

set platform $::env(PNR_PLATFORM)
set stage $::env(PNR_STAGE)
set limit [expr {[info exists ::env(PNR_SLEW_LIMIT)] ? $::env(PNR_SLEW_LIMIT) : 60.0}]
set lib_dir $platform/lib/NLDM

# Read the typical libraries, where sign-off judges the clock slew
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                   SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(PNR_EXTRA_LIBS)]} {
  foreach {corner lib} $::env(PNR_EXTRA_LIBS) {
    if {$corner eq "typical"} {
      read_liberty $lib
    }
  }
}

read_db $::env(PNR_IN)

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  read_spef $::env(PNR_SPEF)
} elseif {$stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Collect every register, clock gate and macro clock pin
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
if {[llength $slews] == 0} {
  error "clock slew: no clock pins found"
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $limit} {
    incr over
  }
}

# Summarize the leaf nets of the worst pins
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set report [open $::env(PNR_CLOCK_SLEW) w]
puts $report "level $::env(PNR_LEVEL)"
puts $report "stage $stage"
puts $report "clock_pins [llength $slews]"
puts $report [format "worst_slew_ps %.1f" [lindex $slews 0 1]]
puts $report "worst_pin [lindex $slews 0 0]"
puts $report "pins_over_${limit}_ps $over"
puts $report ""
puts $report [format "%-8s %-32s %-24s %7s %7s %8s %9s" slew_ps net driver fanout macros hpwl_um input_ps]
set nets {}
foreach entry $slews {
  lassign $entry name slew
  if {[llength $nets] >= 12} {
    break
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if {[$net getName] in $nets} {
    continue
  }
  lappend nets [$net getName]
  set driver "port"
  set input_slew 0.0
  set macros 0
  set x_values {}
  set y_values {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getInst] isBlock]} {
      incr macros
    }
    if {$found} {
      lappend x_values $x
      lappend y_values $y
    }
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver [[$inst getMaster] getName]
      set input [expr {[string match ICG* $driver] ? "CLK" : "A"}]
      set input_slew [get_property [get_pins [$inst getName]/$input] slew_max]
    }
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] +
                         [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) / $dbu}]
  puts $report [format "%-8.1f %-32s %-24s %7d %7d %8.1f %9.1f" $slew [$net getName] $driver \
                  [expr {[llength [$net getITerms]] - 1}] $macros $hpwl $input_slew]
}
close $report
puts [format "clock slew: %s %s, worst %.1f ps at %s, %d of %d pins over %s ps" $::env(PNR_LEVEL) $stage \
        [lindex $slews 0 1] [lindex $slews 0 0] $over [llength $slews] $limit]
