# Layout picture of a saved stage

set platform $::env(PNR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PNR_EXTRA_LEFS)]} {
  foreach lef $::env(PNR_EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PNR_DEF)

# Show cells, macros, pins and supply straps without signal wires
set options {}
foreach {control value} {
  "Nets/Signal" false "Nets/Clock" false "Nets/Power" false "Nets/Ground" false
  "Instances/Physical/*" false "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}

# Draw at 0.15 um a pixel, fine enough for the cells to show
save_image -resolution 0.15 {*}$options $::env(PNR_IMAGE)
puts "wrote $::env(PNR_IMAGE)"
