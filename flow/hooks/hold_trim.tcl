# Hold trim by threshold flavour

# Slow the cells of hold ends that the routed repair left under the margin
# A hold end whose setup slack cannot pay for a buffer can still take a few
# ps from swapping its path's cells to a slower flavour (SL to L, L to R),
# nearest the end first. A swap is kept where the end's hold improves and
# the worst setup slack of the level stays at or above the floor, or at its
# own figure where that is lower.
# The flavours share their footprint and pins, so no wire moves. Only cells
# that drive a single pin are swapped.
proc ::hold_trim_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

proc ::hold_trim {margin_ps setup_floor_ps} {
  set db [ord::get_db]
  set slower {SL L L R}
  set swapped 0
  set setup_floor [expr {min([sta::worst_slack_cmd max], 1e-12 * $setup_floor_ps)}]
  set path_ends [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 200 -endpoint_path_count 1]
  puts "hold trim: [llength $path_ends] hold ends under $margin_ps ps"
  foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set slack [::hold_trim_slack $end_pin min]
    set before $slack
    foreach pin [[$path_end path] pins] {
      if {1e12 * $slack >= $margin_ps} {
        break
      }
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set target [$db findMaster $stem[dict get $slower $flavour]]
      if {$target eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $target
      set trial [::hold_trim_slack $end_pin min]
      if {$trial > $slack && [sta::worst_slack_cmd max] >= $setup_floor} {
        set slack $trial
        incr swapped
      } else {
        $inst swapMaster $original
      }
    }
    puts [format "hold trim: %s %.1f ps to %.1f ps" $end_name [expr {1e12 * $before}] [expr {1e12 * $slack}]]
  }
  puts "hold trim: $swapped cells swapped to a slower flavour"
}

# Time the routed layout on sign-off's extraction and trim
# The flow's extractor loads long nets with more ground capacitance than
# sign-off's, which reads the row builder's cell_ready ends up to 2.4 ps worse
# in hold and 9 ps better in setup, so the trim decides on an extraction of
# the routed DEF by OpenROAD, as the views are timed.
proc ::hold_trim_routed {margin_ps setup_floor_ps} {
  set def $::env(RESULTS_DIR)/5_2_route_trim.def
  set spef $::env(RESULTS_DIR)/5_2_route_trim.spef
  write_def $def
  set lefs [list $::env(TECH_LEF)]
  foreach flavour {R L SL} {
    lappend lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {![string match *asap7sc7p5t_28_* $lef]} {
      lappend lefs $lef
    }
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_PLATFORM) $::env(PLATFORM_DIR)
  exec openroad -no_splash -exit $::env(BVP_FLOW)/extract_spef.tcl > $spef.log 2>@1
  puts "hold trim: timed on $spef"
  read_spef $spef
  ::hold_trim $margin_ps $setup_floor_ps
}
