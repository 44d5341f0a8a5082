# Partition input arrivals in the top's context

set out $::env(LEVELS_OUT)
file mkdir $out
source $::env(LEVELS_FLOW)/levels_read.tcl

set clock_name clk
sta::worst_slack_cmd max

# Early and late arrival of a rising clock edge, midway, in ps
proc clock_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Earliest data arrival at a pin, rise or fall, in ps, or "" for no change
proc data_early {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Mean clock arrival at each level's registers
# This is the reference of the partitions' own budgets: the rising edge at
# every register clock pin, midway between early and late. Macros and clock
# gates are no sinks of the tree and are left out, as in the budgets.
set sinks {}
foreach pin [all_registers -rise_clock $clock_name -clock_pins -edge_triggered] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set time [clock_midway $pin]
  if {$time ne ""} {
    dict lappend sinks [level_of [get_full_name $pin]] $time
  }
}
foreach level [concat top $partitions] {
  if {![dict exists $sinks $level]} {
    error "no register of $level is clocked by $clock_name"
  }
  set times [dict get $sinks $level]
  set reference($level) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set offsets [open $out/offsets.tsv w]
puts $offsets [join {mode corner instance registers mean_arrival_ps offset_from_top_ps} \t]
foreach level [concat top $partitions] {
  set offset [expr {$reference($level) - $reference(top)}]
  puts $offsets [join [list $mode $corner $level [llength [dict get $sinks $level]] \
                         [format %.2f $reference($level)] [format %.2f $offset]] \t]
  puts [format "levels: %-14s mean clock arrival %7.1f ps, offset from the top %6.1f ps" $level $reference($level) $offset]
}
close $offsets

# The driver inside another partition that a pin's net starts from
# Buffers and inverters of the top are followed back to that partition's
# output, so that the delay between the two partitions' pins is known.
# Returns the driver and its earliest arrival, or nothing for a net that
# starts in the top.
proc source_of {driver instance} {
  for {set hops 0} {$hops < 40} {incr hops} {
    if {[$driver is_top_level_port]} {
      return {}
    }
    set name [get_full_name $driver]
    set level [level_of $name]
    if {$level ne "top" && $level ne $instance} {
      return [list $name [data_early $driver]]
    }
    set cell [$driver instance]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      return {}
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return {}
    }
    set next {}
    set iterator [[lindex $inputs 0] connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_driver]} {
        lappend next $other
      }
    }
    $iterator finish
    if {[llength $next] != 1} {
      return {}
    }
    set driver [lindex $next 0]
  }
  error "[get_full_name $driver]: more than 40 buffers back from a partition pin"
}

# Arrival at every input pin of every partition
# The pin's arrival is taken at the driver's output: the wire from there to
# the pin only adds delay, so the figure is at or below the true one. It
# holds the derates and no hold uncertainty or common-path credit, since the
# partition's own check adds both. A pin with no arrival carries no data
# change and is listed with its reason.
set arrivals [open $out/context.tsv w]
puts $arrivals [join {mode corner instance port driver driver_cell arrival_ps reference_ps context_ps source wire_ps} \t]
set quiet [open $out/no_change.tsv w]
puts $quiet [join {mode corner instance port reason} \t]
set measured 0
set unchanged 0
foreach instance $partitions {
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set drivers {}
    set is_clock 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_driver]} {
        lappend drivers $other
      }
      if {[$other is_leaf] && [sta::is_clock $other]} {
        set is_clock 1
      }
    }
    $iterator finish
    if {[llength $drivers] != 1} {
      error "$instance/$port has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    set driver_cell [expr {[$driver is_top_level_port] ? "port" : [get_property [$driver instance] ref_name]}]
    if {$is_clock} {
      puts $quiet [join [list $mode $corner $instance $port "clock, from $driver_name"] \t]
      incr unchanged
      continue
    }
    set time [data_early $driver]
    if {$time eq ""} {
      set reason constant
      if {[string match TIE* $driver_cell]} {
        set reason "tied, by $driver_name"
      } elseif {[$driver is_top_level_port]} {
        set reason "held by case analysis at port $driver_name"
      } else {
        set reason "constant, from $driver_name ($driver_cell)"
      }
      puts $quiet [join [list $mode $corner $instance $port $reason] \t]
      incr unchanged
      continue
    }
    lassign [source_of $driver $instance] source source_time
    set wire [expr {$source eq "" ? "" : [format %.2f [expr {$time - $source_time}]]}]
    puts $arrivals [join [list $mode $corner $instance $port $driver_name $driver_cell [format %.2f $time] \
                            [format %.2f $reference($instance)] [format %.2f [expr {$time - $reference($instance)}]] \
                            [expr {$source eq "" ? "-" : $source}] [expr {$wire eq "" ? "-" : $wire}]] \t]
    incr measured
  }
}
close $arrivals
close $quiet
puts "levels: $measured partition input pins measured, $unchanged without a data change, in $out"
if {!$measured} {
  lappend failures "no partition input pin has an arrival"
}
write_failures $out $failures
