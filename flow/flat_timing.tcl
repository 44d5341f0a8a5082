# Flat timing across the levels

set out $::env(LEVELS_OUT)
file mkdir $out
source $::env(LEVELS_FLOW)/levels_read.tcl

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Slack and total negative slack, in ps
puts "levels: timing $mode at $corner"
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no slack was found (setup $setup_wns, hold $hold_wns): the clocks reach no register"
  }
}

# Hold must keep this much slack across the levels, in ps
set hold_bound $::env(LEVELS_HOLD_BOUND_PS)

# Group the failing endpoints by the levels that they join
proc failing_by_levels {side bound} {
  set groups {}
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
  foreach path_end $ends {
    set from [level_of [get_full_name [get_property $path_end startpoint]]]
    set to [level_of [get_full_name [get_property $path_end endpoint]]]
    set key "$from -> $to"
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack [get_full_name [get_property $path_end endpoint]]]
    }
    lassign [dict get $groups $key] count worst worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path_end endpoint]]
    }
    dict set groups $key [list [incr count] $worst $worst_end]
  }
  return $groups
}

# Find the worst path across each partition's pins
proc across {instance direction side} {
  set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
  if {$pins eq ""} {
    return ""
  }
  return [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
}

set summary [open $out/summary.tsv w]
puts $summary [join {mode corner check wns_ps tns_ps failing_endpoints} \t]
set levels_report [open $out/levels.tsv w]
puts $levels_report [join {mode corner check from_to failing_endpoints worst_ps worst_endpoint} \t]
foreach {check side wns tns bound} [list setup max $setup_wns $setup_tns 0 hold min $hold_wns $hold_tns $hold_bound] {
  set groups [failing_by_levels $side $bound]
  set failing 0
  dict for {key values} $groups {
    lassign $values count worst worst_end
    incr failing $count
    puts $levels_report [join [list $mode $corner $check $key $count [format %.1f $worst] $worst_end] \t]
  }
  puts $summary [join [list $mode $corner $check [format %.1f $wns] [format %.1f $tns] $failing] \t]
  puts [format "levels: %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
          $mode $corner $check $wns $tns $failing]
}
close $levels_report

# Report the worst paths across each partition's pins
set crossing [open $out/partition_pins.tsv w]
puts $crossing [join {mode corner check instance direction slack_ps startpoint endpoint} \t]
foreach instance $partitions {
  foreach direction {input output} {
    foreach {check side} {setup max hold min} {
      set path_end [across $instance $direction $side]
      if {$path_end eq ""} {
        puts $crossing [join [list $mode $corner $check $instance $direction none - -] \t]
        continue
      }
      puts $crossing [join [list $mode $corner $check $instance $direction \
                              [format %.1f [expr {1e12 * [$path_end slack]}]] \
                              [get_full_name [get_property $path_end startpoint]] \
                              [get_full_name [get_property $path_end endpoint]]] \t]
    }
  }
}
close $crossing
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {input_pin slew cap} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {input_pin slew cap} \
  -digits 1 > $out/hold.rpt
# Write the paths of cell_ready into the row builder's output register
# This port has the top's thinnest budget, and its paths cross both levels.
if {$mode eq "func"} {
  report_checks -from [get_ports cell_ready] -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 > $out/cell_ready.rpt
  report_checks -from [get_ports cell_ready] -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1 >> $out/cell_ready.rpt
}

# Write the worst hold path of every endpoint, when asked
# The clock measurement compares these with each level's own timing.
if {[info exists ::env(LEVELS_ENDPOINTS)] && $::env(LEVELS_ENDPOINTS)} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "no hold path was found for the endpoint list"
  }
  set endpoints [open $out/hold_endpoints.tsv w]
  puts $endpoints [join {endpoint startpoint slack_ps} \t]
  foreach path_end $path_ends {
    puts $endpoints [join [list [get_full_name [get_property $path_end endpoint]] \
                             [get_full_name [get_property $path_end startpoint]] \
                             [format %.2f [expr {1e12 * [$path_end slack]}]]] \t]
  }
  close $endpoints
  puts "levels: [llength $path_ends] hold endpoints in $out/hold_endpoints.tsv"
}

foreach {check side wns bound} [list setup max $setup_wns 0 hold min $hold_wns $hold_bound] {
  if {$wns < $bound} {
    lappend failures [format "%s slack %.1f ps in %s at %s, under %s ps" $check $wns $mode $corner $bound]
  }
}
write_failures $out $failures
