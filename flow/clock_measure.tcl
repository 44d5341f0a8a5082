# Clock and hold measurement of a level

set platform $::env(MEASURE_PLATFORM)
set level $::env(MEASURE_LEVEL)
set stage $::env(MEASURE_STAGE)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
set lib_dir $platform/lib/NLDM
file mkdir $out

proc fail {message} {
  puts "measure: FAIL $message"
  exit 1
}

# Check the inputs
set inputs [list $::env(MEASURE_DB) $::env(MEASURE_SDC)]
if {$stage eq "final"} {
  lappend inputs $::env(MEASURE_SPEF)
}
foreach {lib_corner lib} $::env(MEASURE_EXTRA_LIBS) {
  if {$lib_corner eq $corner} {
    lappend inputs $lib
  }
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$level $stage $mode $corner: missing input $file"
  }
}
puts "measure: $level $stage, $mode mode, $corner corner"

# Read this corner's cells, the memories and the partitions' views
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
foreach {lib_corner lib} $::env(MEASURE_EXTRA_LIBS) {
  if {$lib_corner eq $corner} {
    read_liberty $lib
  }
}

read_db $::env(MEASURE_DB)

# Time with propagated clocks and scan_en held by the mode
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $::env(MEASURE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the parasitics, or estimate them from the placement
# A driver with loads but no parasitics fails the session. Unloaded drivers
# (spare tie outputs, unused macro outputs) have no wire in the file.
if {$stage eq "final"} {
  read_spef $::env(MEASURE_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$level: no driver count in report_parasitic_annotation"
  }
  set lacking 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
        incr lacking
        break
      }
    }
    $pins finish
  }
  puts "measure: $unannotated drivers without parasitics, $lacking of them loaded"
  if {$lacking > 0} {
    fail "$level: $lacking loaded drivers have no parasitics in $::env(MEASURE_SPEF)"
  }
} else {
  estimate_parasitics -placement
}

set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
if {![string is double -strict $hold_wns] || abs($hold_wns) > 1e6} {
  fail "$level: no hold slack was found, the clocks reach no register"
}
puts [format "measure: hold WNS %.1f ps" $hold_wns]

# Name the kind of a pin that a path or a buffer reaches
# Memories and partitions are blocks in the database.
proc is_block {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  if {[is_block $cell]} {
    return macro
  }
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    return buffer
  }
  if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {DHL*} $master]
      || [string match {DLL*} $master]} {
    switch -- $port {
      SI {return scan_in}
      D {return data_in}
      Q - QN {return register_out}
      CLK {return clock}
      default {return register_other}
    }
  }
  if {[get_property $pin direction] eq "output"} {
    return logic_out
  }
  return logic
}

# Write the worst hold path of every endpoint
# The launch clock pin is the pin before the start point on the path.
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
  fail "$level: no hold path was found"
}
set register_clock_pins [all_registers -clock_pins]
set listed {}
foreach pin $register_clock_pins {
  dict set listed $pin 1
}
set endpoints [open $out/endpoints.tsv w]
puts $endpoints [join {endpoint end_kind startpoint start_kind slack_ps launch_clock_pin capture_clock_pin crpr_ps
                       hold_buffers} \t]
foreach path_end $path_ends {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set pins [[$path_end path] pins]
  set start_at [lsearch -exact $pins $start_pin]
  set launch -
  if {$start_at >= 0 && $start_at + 1 < [llength $pins]} {
    set before [lindex $pins [expr {$start_at + 1}]]
    if {![$before is_top_level_port] && [$before instance] eq [$start_pin instance]} {
      set launch [get_full_name $before]
    }
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set capture -
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [get_full_name $capture_pin]
    if {![dict exists $listed $capture_pin]} {
      dict set listed $capture_pin 1
      lappend register_clock_pins $capture_pin
    }
  }
  set buffers 0
  foreach pin [lrange $pins 0 [expr {$start_at < 0 ? 0 : $start_at}]] {
    if {![$pin is_top_level_port] && [string match hold* [get_full_name [$pin instance]]]
        && [get_property $pin direction] eq "output"} {
      incr buffers
    }
  }
  puts $endpoints [join [list [get_full_name $end_pin] [pin_kind $end_pin] [get_full_name $start_pin] \
                           [pin_kind $start_pin] [format %.2f [get_property $path_end slack]] $launch $capture \
                           [format %.2f [expr {1e12 * [$path_end check_crpr]}]] $buffers] \t]
}
close $endpoints
puts "measure: [llength $path_ends] endpoints with a hold path"

# Write the clock arrival at every register clock pin
# The clock pins of macros and, at the top, of the partitions are included,
# with those that only capture (a register file's wclk), taken from the paths.
set clock_pins [open $out/clock_pins.tsv w]
puts $clock_pins [join {pin cell kind leaf early_ps late_ps mid_ps} \t]
set registers 0
foreach pin $register_clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    puts $clock_pins [join [list [get_full_name $pin] [get_property [$pin instance] ref_name] - - - - -] \t]
    continue
  }
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set leaf -
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set leaf [get_full_name [sta::db_inst_to_sta [$other getInst]]]
      }
    }
    if {$leaf eq "-" && [llength [[$iterm getNet] getBTerms]]} {
      set leaf port:[[lindex [[$iterm getNet] getBTerms] 0] getName]
    }
  }
  set kind [expr {[is_block [$pin instance]] ? "macro" : "register"}]
  puts $clock_pins [join [list [get_full_name $pin] [get_property [$pin instance] ref_name] $kind $leaf \
                            [format %.2f $early] [format %.2f $late] [format %.2f [expr {($early + $late) / 2}]]] \t]
  incr registers
}
close $clock_pins
if {$registers == 0} {
  fail "$level: no register clock pin has a clock arrival"
}
puts "measure: $registers register clock pins with an arrival"

# Write the clock tree: each driver on a clock net with the driver above it
# The walk goes up from every register clock pin through buffers, inverters
# and clock gates to a port or an undriven net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set tree [open $out/clock_tree.tsv w]
puts $tree [join {driver cell parent} \t]
set seen {}
foreach pin $register_clock_pins {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inst [driver_of [$iterm getNet]]
  while {$inst ne "" && ![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set input ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    set parent ""
    if {$input ne ""} {
      set parent [driver_of [$input getNet]]
    }
    set parent_name [expr {$parent eq "" ? "-" : [get_full_name [sta::db_inst_to_sta $parent]]}]
    if {$parent eq "" && $input ne "" && [llength [[$input getNet] getBTerms]]} {
      set parent_name port:[[lindex [[$input getNet] getBTerms] 0] getName]
    }
    puts $tree [join [list [get_full_name [sta::db_inst_to_sta $inst]] [[$inst getMaster] getName] $parent_name] \t]
    set inst $parent
  }
}
close $tree
puts "measure: [dict size $seen] clock tree drivers"

# Write every hold buffer with the worst hold path through it
# The load on that path is the kind that the buffer serves. The path is then
# followed past the hold buffers to the end of their chain, and past every
# buffer to the first pin that is not one.
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  fail "$level $stage: no hold* cells in $::env(MEASURE_DB), where hold repair must have left some"
}
set buffers [open $out/hold_buffers.tsv w]
puts $buffers [join {buffer cell fanout load_kind load_pin chain_end_kind chain_end_pin end_kind end_pin buffers_after
                     slack_ps startpoint endpoint} \t]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set output [get_pins -quiet $name/Y]
  set fanout 0
  set first_load ""
  if {$output ne ""} {
    set pins [$output connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $output && ([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
        incr fanout
        if {$first_load eq ""} {
          set first_load $other
        }
      }
    }
    $pins finish
  }
  set worst [expr {$output eq "" ? "" : [lindex [find_timing_paths -through $output -path_delay min] 0]}]
  if {$worst eq ""} {
    set load_kind [expr {$first_load eq "" ? "none" : [pin_kind $first_load]}]
    set load_name [expr {$first_load eq "" ? "-" : [get_full_name $first_load]}]
    puts $buffers [join [list $name [get_property $cell ref_name] $fanout $load_kind $load_name untimed - untimed - 0 \
                           - - -] \t]
    continue
  }

  # Walk the path from the buffer's output: past the hold buffers to the
  # end of the chain, and past every buffer to the first other pin
  set pins [lreverse [[$worst path] pins]]
  set at [lsearch -exact $pins $output]
  set load [lindex $pins [expr {$at + 1}]]
  set chain_end ""
  set end [lindex $pins end]
  set chain 0
  for {set index [expr {$at + 1}]} {$index < [llength $pins]} {incr index 2} {
    set pin [lindex $pins $index]
    set kind [pin_kind $pin]
    if {$chain_end eq "" && !($kind eq "buffer" && [string match hold* [get_full_name [$pin instance]]])} {
      set chain_end $pin
    }
    if {$kind ne "buffer"} {
      set end $pin
      break
    }
    incr chain
  }
  if {$chain_end eq ""} {
    set chain_end $end
  }
  puts $buffers [join [list $name [get_property $cell ref_name] $fanout [pin_kind $load] [get_full_name $load] \
                           [pin_kind $chain_end] [get_full_name $chain_end] [pin_kind $end] [get_full_name $end] \
                           $chain [format %.2f [get_property $worst slack]] \
                           [get_full_name [get_property $worst startpoint]] \
                           [get_full_name [get_property $worst endpoint]]] \t]
}
close $buffers
puts "measure: [llength $hold_cells] hold buffers"

set summary [open $out/summary.tsv w]
puts $summary [join {level stage mode corner hold_wns_ps endpoints registers hold_buffers} \t]
puts $summary [join [list $level $stage $mode $corner [format %.2f $hold_wns] [llength $path_ends] $registers \
                       [llength $hold_cells]] \t]
close $summary
puts "measure: wrote $out"
