# Synthesis of one level at the slow corner
#
# gatesyn tools/synth.tcl LEVEL [THREADS]

set level [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
set out build/$level/synth
file mkdir $out

set_thread_count $threads

# Read the slow libraries, all three threshold flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# Read the macros last, since their views are in ns and pF
set macros [dict create \
  bvp_lane {fakeregfile_128x64 fakeregfile_64x64} \
  bvp_row_builder {fakeram_256x128} \
  bvp_top {}]
foreach macro [dict get $macros $level] {
  read_liberty $lib_dir/$macro.lib
}

# Bar the cells that the layout flow bars
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. Scan flops and
# clock gates come later or are instantiated in the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Tie each constant output apart
# The scan outputs are tied low until the chains are stitched, and the stitch
# takes their nets over, so no other pin may share a tie net with them.
set_tie_cells -per_port

# Read the RTL
# The partitions are hardened, so the top sees them as boxes.
set sources {}
foreach list {rtl/top.f rtl/lane.f rtl/row_builder.f} {
  if {![file exists $list]} continue
  set handle [open $list]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "rtl/macros/*" $line]} {
      lappend sources $line
    }
  }
  close $handle
}
set sources [lsort -unique $sources]
if {$level eq "bvp_top"} {
  read_rtl -top $level -blackbox bvp_lane -blackbox bvp_row_builder $sources
} else {
  read_rtl -top $level $sources
}

# Keep every register of the RTL, in its own polarity
# Sign-off compares the netlist with the RTL register by register, and
# cannot follow merged, dropped or inverted registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Count port budgets from the registers' clock
# Sign-off times the ports against the mean clock arrival at the registers,
# so the tree's depth must not move the port budgets here either.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$level.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt

# Count cells, flops and threshold flavours
set cells 0
set flops 0
set clock_gates 0
set cell_area 0.0
set macro_area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set size [get_property $cell area]
    if {$size ne ""} {
      set macro_area [expr {$macro_area + $size}]
    }
    continue
  }
  incr cells
  dict incr flavours $flavour
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  }
}
set handle [open $out/summary.tsv w]
puts $handle [join {level cells flops clock_gates cell_area_um2 macro_area_um2 rvt lvt slvt slvt_pct} "\t"]
puts $handle [join [list $level $cells $flops $clock_gates [format %.1f $cell_area] [format %.1f $macro_area] \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [format %.1f [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]]] "\t"]
close $handle
puts "synthesis of $level: $cells cells, $flops flops, $clock_gates clock gates,\
 [format %.1f $cell_area] um2 of cells, [dict get $flavours SL] SLVT"
