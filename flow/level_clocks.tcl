# Clock arrival across the levels

set out $::env(LEVELS_OUT)
file mkdir $out
source $::env(LEVELS_FLOW)/levels_read.tcl

set clock_name clk
set clock [get_clocks $clock_name]
set period [get_property $clock period]
set limit [expr {$period * $::env(LEVELS_SKEW_PCT) / 100.0}]

# Time the design once, so that every arrival is known
sta::worst_slack_cmd max

# Arrival midway between early and late, in ps, or "" where the clock
# does not reach
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# The clock pin of the register that a path starts or ends at; every
# register of the kit clocks on CLK
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [$pin instance]]/CLK
}

# Collect the register clock pins of each level
set registers {}
set unclocked {}
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  dict lappend registers [level_of $name] $time
  set pin_arrival($name) $time
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins get no $clock_name arrival, [lindex $unclocked 0] first"
}
if {![dict exists $registers top]} {
  error "no top register is clocked by $clock_name"
}
lassign [spread [dict get $registers top]] top_min top_mean top_max
puts [format "levels: %-14s registers %6d  arrival %7.1f to %7.1f, mean %7.1f ps" \
        top [llength [dict get $registers top]] $top_min $top_max $top_mean]

# Measure each partition: the top's arrival at its root clock buffer, its
# own insertion delay and its offset from the top's mean
set clocks_report [open $out/partitions.tsv w]
puts $clocks_report [join {corner instance registers pin_arrival_ps insertion_min_ps insertion_mean_ps insertion_max_ps \
                              arrival_mean_ps offset_from_top_ps} \t]
foreach instance $partitions {
  set roots {}
  set pins [[sta::find_pin $instance/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string match $instance/* [get_full_name $other]]} {
      lappend roots [arrival $other]
    }
  }
  $pins finish
  if {![llength $roots] || "" in $roots} {
    lappend failures "$instance/clk reaches no clocked cell inside"
    continue
  }
  if {![dict exists $registers $instance]} {
    lappend failures "no register of $instance is clocked by $clock_name"
    continue
  }
  set pin_time [tcl::mathfunc::max {*}$roots]
  lassign [spread [dict get $registers $instance]] low mean high
  set offset [expr {$mean - $top_mean}]
  puts $clocks_report [join [list $corner $instance [llength [dict get $registers $instance]] [format %.1f $pin_time] \
                               [format %.1f [expr {$low - $pin_time}]] [format %.1f [expr {$mean - $pin_time}]] \
                               [format %.1f [expr {$high - $pin_time}]] [format %.1f $mean] [format %.1f $offset]] \t]
  puts [format "levels: %-14s clk pin %7.1f ps  insertion %6.1f to %6.1f, mean %6.1f ps  offset from top %6.1f ps" \
          $instance $pin_time [expr {$low - $pin_time}] [expr {$high - $pin_time}] [expr {$mean - $pin_time}] $offset]
  if {abs($offset) > $limit} {
    lappend failures [format "%s registers' mean arrival lies %.1f ps from the top's (at most %.1f)" $instance $offset $limit]
  }
}
close $clocks_report

# Skew of the register pairs on paths across each partition's pins:
# capture arrival less launch arrival, so that a positive skew eats hold
# margin and a negative one setup margin
set pairs_report [open $out/port_paths.tsv w]
puts $pairs_report [join {corner instance direction check paths skew_min_ps skew_max_ps worst_launch worst_capture} \t]
foreach instance $partitions {
  foreach direction {input output} {
    set through [get_pins -quiet $instance/* -filter "direction == $direction"]
    foreach {check side} {setup max hold min} {
      set skews {}
      set worst 0
      set worst_pair {- -}
      foreach path_end [find_timing_paths -through $through -path_delay $side -group_path_count 20000 -endpoint_path_count 1] {
        set launch [clock_pin_of [get_property $path_end startpoint]]
        set capture [clock_pin_of [get_property $path_end endpoint]]
        if {![info exists pin_arrival($launch)] || ![info exists pin_arrival($capture)]} {
          continue
        }
        set skew [expr {$pin_arrival($capture) - $pin_arrival($launch)}]
        lappend skews $skew
        if {abs($skew) >= abs($worst)} {
          set worst $skew
          set worst_pair [list $launch $capture]
        }
      }
      if {![llength $skews]} {
        puts $pairs_report [join [list $corner $instance $direction $check 0 - - - -] \t]
        continue
      }
      lassign [spread $skews] low mean high
      puts $pairs_report [join [list $corner $instance $direction $check [llength $skews] [format %.1f $low] \
                                  [format %.1f $high] {*}$worst_pair] \t]
      puts [format "levels: %-14s %-6s %-5s %5d register pairs, skew %6.1f to %6.1f ps" \
              $instance $direction $check [llength $skews] $low $high]
      if {abs($worst) > $limit && (![info exists worst_skew($instance,$direction)]
                                   || abs($worst) > abs([lindex $worst_skew($instance,$direction) 0]))} {
        set worst_skew($instance,$direction) [list $worst {*}$worst_pair]
      }
    }
    if {[info exists worst_skew($instance,$direction)]} {
      lassign $worst_skew($instance,$direction) worst launch capture
      lappend failures [format "%s %ss: skew %.1f ps from %s to %s (at most %.1f)" \
                          $instance $direction $worst $launch $capture $limit]
    }
  }
}
close $pairs_report

write_failures $out $failures
