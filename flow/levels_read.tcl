# Flat design of every level

set corner $::env(LEVELS_CORNER)
set mode $::env(LEVELS_MODE)
set lib_dir $::env(LEVELS_PLATFORM)/lib/NLDM
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_row_builder}
set failures {}

proc level_of {name} {
  if {[regexp {^(u_lane[0-3]|u_row_builder)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Check the inputs
set missing {}
foreach {level netlist} $::env(LEVELS_NETLISTS) {
  if {![file exists $netlist]} {
    lappend missing "netlist of $level ($netlist)"
  }
}
foreach {instance spef} $::env(LEVELS_SPEFS) {
  if {![file exists $spef]} {
    lappend missing "parasitics of $instance ($spef)"
  }
}
foreach sdc $::env(LEVELS_SDC) {
  if {![file exists $sdc]} {
    lappend missing "constraints $sdc"
  }
}
if {[llength $missing]} {
  foreach item $missing {
    puts "missing input: $item"
  }
  error "[llength $missing] inputs missing"
}

# Read the corner's cells
# The clock gates come from copies without the 'when' on their CLK to GCLK
# arcs. With it, OpenSTA passes no edge through a gate whose ENA or SE is
# held at 1, and the registers behind it go untimed.
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
  read_liberty $::env(LEVELS_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Read the memories last, since their views are in ns and pF
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top over the partitions' netlists
foreach {level netlist} $::env(LEVELS_NETLISTS) {
  puts "levels: reading the netlist of $level"
  read_verilog $netlist
}
link_design bvp_top
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    error "no partition instance $instance in bvp_top"
  }
}

# Read each level's parasitics, a partition's at its instance
# Read the top's file first. A partition's file read after it joins its nets
# to the top's at the partition pins; read the other way round, the drivers
# at those pins are left partly without parasitics.
dict for {instance spef} [dict create {*}$::env(LEVELS_SPEFS)] {
  if {$instance eq "top"} {
    puts "levels: reading the parasitics of the top"
    read_spef $spef
  }
}
dict for {instance spef} [dict create {*}$::env(LEVELS_SPEFS)] {
  if {$instance ne "top"} {
    puts "levels: reading the parasitics of $instance"
    read_spef -path $instance $spef
  }
}

# Count the drivers whose loads lack parasitics
# Unloaded drivers (unread ports, spare tie outputs, unused macro outputs)
# have no wire in any file and are left out.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $::env(LEVELS_OUT)/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  error "no driver counts in report_parasitic_annotation"
}
set section ""
set lacking {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $lacking] && $section eq "partial"} {
    lset lacking end "[lindex $lacking end] $name"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_parasitic_annotation names $name, which is not a pin"
    }
    if {$section eq "partial" || [load_count $pin] > 0} {
      lappend lacking [expr {$section eq "partial" ? "$name, loads without parasitics:" : "$name"}]
    }
  }
}
puts "levels: [llength $lacking] loaded drivers lack parasitics"
if {[llength $lacking]} {
  puts [join [lrange $lacking 0 19] \n]
  lappend failures "[llength $lacking] loaded drivers lack parasitics, [lindex $lacking 0] first (annotation.txt)"
}

# Count the port budgets from the top's own registers
# The top's constraints take each budget from the mean clock arrival at the
# registers. In a flat session that mean would take in the partitions'
# registers too, which lie one insertion delay later, so the constraints are
# read from a copy that takes it from the top's registers alone, as the
# top's own sign-off does.
proc top_mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[level_of [get_full_name $pin]] ne "top"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
      lappend times [list $pin [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $times]} {
    error "top_mean_arrival: no top register is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $times {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
  }]] 0 0]
  puts [format "levels: %s budgets count from %s, %.1f ps (top mean %.1f ps)" \
          $clock [get_full_name $nearest] [expr {[get_property $nearest arrival_max_rise] / 2.0 + \
          [get_property $nearest arrival_min_rise] / 2.0}] $mean]
  return [list -clock $clock -reference_pin $nearest]
}

# Read the top's constraints
# scan_en is held by case analysis in the functional mode, as at sign-off.
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
foreach sdc $::env(LEVELS_SDC) {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]} {
    lappend failures "$sdc takes no budget from at_mean_arrival, so its reference was not moved to the top's registers"
  }
  set copy $::env(LEVELS_OUT)/[file tail $sdc]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "levels: reading $sdc"
  read_sdc $copy
}

# Derate the memories as the partitions' constraints do
# The top's constraints cannot name them, since they lie inside the
# partitions. Each has a typical view only and gets 10% each way.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Write a session's failures and print them
proc write_failures {out failures} {
  set result [open $out/failures.txt w]
  foreach failure $failures {
    puts $result $failure
    puts "levels: $failure"
  }
  close $result
  puts "levels: [llength $failures] failures, reports in $out"
}
