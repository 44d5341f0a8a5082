# Timing and area of a saved stage

set platform $::env(PNR_PLATFORM)
set stage $::env(PNR_STAGE)
set lib_dir $platform/lib/NLDM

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
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
if {[info exists ::env(PNR_EXTRA_LIBS)]} {
  foreach {corner lib} $::env(PNR_EXTRA_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(PNR_IN)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "final" && [info exists ::env(PNR_SPEF)] && [file exists $::env(PNR_SPEF)]} {
  read_spef $::env(PNR_SPEF)
} elseif {$stage eq "route" || $stage eq "final"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Constraints as the flow reads them at this stage
# They follow the wires, since they pick the budgets' reference register
# when they are read.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PNR_SDC)

# Area and utilization: cells over the core, macros and taps included
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[$block getTech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Spare cells, their area and their leakage at the slow corner
set spare_cells 0
set spare_area 0.0
set spare_leakage 0.0
set slow [sta::find_corner slow]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  incr spare_cells
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power [get_cells [$inst getName]] $slow] 2]}]
}

# Slack by corner
# Slacks come in seconds
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]

set report [open $::env(PNR_REPORT) w]
foreach {key value} [list level $::env(PNR_LEVEL) stage $stage \
    setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
    hold_wns_ps [format %.1f $hold_wns] cells $cells cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f $utilization] spare_cells $spare_cells \
    spare_area_um2 [format %.1f $spare_area] spare_leakage_slow_nw [format %.2f [expr {1e9 * $spare_leakage}]]] {
  puts $report "$key $value"
}
close $report

# Paths within 50 ps of failing: start, end, depth and unit
set paths [open $::env(PNR_PATHS) w]
puts $paths [format "%-9s %-6s %-60s %-60s %s" slack_ps depth start end unit]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 50] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set unit port
  if {[regexp {^([^./]+)[./]} $end -> first]} {
    set unit $first
  }
  puts $paths [format "%-9.1f %-6d %-60s %-60s %s" [expr {1e12 * [$path_end slack]}] $depth $start $end $unit]
}
close $paths

# Hold misses at each corner
if {[info exists ::env(PNR_HOLD_PATHS)]} {
  set hold_paths [open $::env(PNR_HOLD_PATHS) w]
  puts $hold_paths [format "%-9s %-6s %-60s %s" slack_ps corner start end]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max 0] {
      puts $hold_paths [format "%-9.1f %-6s %-60s %s" [expr {1e12 * [$path_end slack]}] $corner \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $hold_paths
}

# Clock arrival at the partitions' pins against the top's registers
if {[info exists ::env(PNR_BLOCK_SINKS)] && $::env(PNR_BLOCK_SINKS) ne "" && $stage ne "place"} {
  source [file dirname [info script]]/clock_procs.tcl
  set insertion [::read_insertion_delays $::env(PNR_BLOCK_SINKS) $::env(PNR_VIEW_DIRS) {slow fast}]
  set clock_report [open $::env(PNR_CLOCK) w]
  puts $clock_report [format "%-16s %-6s %10s %12s %12s %10s" instance corner pin_ps insertion_ps registers_ps offset_ps]
  foreach corner {slow fast} {
    puts $clock_report [format "%-16s %-6s %10s %12s %12.1f %10s" top $corner - - [mean_clock_arrival clk $corner] -]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(PNR_BLOCK_SINKS)} {
      continue
    }
    dict for {clock delays} [dict get $insertion $master] {
      set pin "[$inst getName]/$clock"
      set offsets [::block_clock_offsets $pin $clock $delays]
      foreach corner {slow fast} {
        set arrival [::block_clock_arrival $pin $clock $corner]
        puts $clock_report [format "%-16s %-6s %10.1f %12.1f %12.1f %10.1f" [$inst getName] $corner $arrival \
          [dict get $delays $corner] [expr {$arrival + [dict get $delays $corner]}] [dict get $offsets $corner]]
      }
    }
  }
  puts $clock_report ""
  puts $clock_report [format "%-16s %-6s %10s %12s %12s %10s" clock corner registers earliest_ps latest_ps spread_ps]
  foreach clock {clk reg_clk} {
    foreach corner {slow fast} {
      lassign [::register_arrivals $clock $corner] count earliest latest
      puts $clock_report [format "%-16s %-6s %10d %12.1f %12.1f %10.1f" $clock $corner $count $earliest $latest \
        [expr {$latest - $earliest}]]
    }
  }
  close $clock_report
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
