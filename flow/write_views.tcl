# Abstract and timing view of a partition, one corner a session

set platform $::env(PNR_PLATFORM)
set corner $::env(PNR_CORNER)
set level $::env(PNR_LEVEL)
set out $::env(PNR_OUT_DIR)
set lib_dir $platform/lib/NLDM

# Read only this corner's libraries, so that no other corner's
# clock-to-output times leak into the view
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
if {[info exists ::env(PNR_EXTRA_LIBS)]} {
  foreach {lib_corner lib} $::env(PNR_EXTRA_LIBS) {
    if {$lib_corner eq $corner} {
      read_liberty $lib
    }
  }
}

read_db $::env(PNR_IN)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PNR_STAGE) eq "final" && [file exists $::env(PNR_SPEF)]} {
  read_spef $::env(PNR_SPEF)
} elseif {$::env(PNR_STAGE) eq "route" || $::env(PNR_STAGE) eq "final"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Constraints without driving cells, since the model would count the clock
# port's driver into every arc
# They follow the wires, since they pick the budgets' reference register
# when they are read.
if {$::env(PNR_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PNR_SDC)
set_clock_latency -source 0 [all_clocks]

# Report the insertion delay: the mean clock arrival at the registers, as
# the port budgets count it
set insertion [open $out/${level}_$corner.insertion w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $insertion [format "%s %.1f" $name $mean]
  puts [format "clock insertion %s %s %.1f ps" $name $corner $mean]
}
close $insertion

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "wrote $out/${level}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "wrote $out/$level.lef"
}
