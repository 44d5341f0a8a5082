# Timing of the changed paths at one corner

set platform $::env(METAL_PLATFORM)
set tag [dict get {slow SS fast FF} $::env(METAL_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach lib $::env(METAL_PARTITION_LIBS) {
  read_liberty $lib
}
read_db $::env(METAL_DB)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
read_spef $::env(METAL_SPEF)

# Paths through each net that the change made or rerouted, skipping the
# spares' tie nets, which carry no timing
set report [open $::env(METAL_REPORT) w]
puts $report "corner $::env(METAL_CORNER)"
foreach name $::env(METAL_NETS) {
  if {[string match spare_g*_tie $name]} {
    continue
  }
  if {[get_nets -quiet $name] eq ""} {
    puts $report [format "%-8s %-32s not in this layout" - $name]
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%-8s %-32s no constrained path" $kind $name]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-8s %-32s slack %8.1f ps  %s -> %s" $kind $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
foreach name $::env(METAL_NETS) {
  if {![string match spare_g*_tie $name] && [get_nets -quiet $name] ne ""} {
    report_checks -through [get_nets $name] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
    report_checks -through [get_nets $name] -path_delay min -format full_clock_expanded
  }
}
puts "metal timing: wrote $::env(METAL_REPORT)"
