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

# Draw the die at 0.15 um a pixel, fine enough for the cells to show
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {int(round(double([$die xMax] - [$die xMin]) / $dbu / 0.15))}]
save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $width {*}$options $::env(PNR_IMAGE)

# Mark the spare cells in magenta on the image: each cell filled and each
# group framed 2 um wide. The viewer's highlight commands work only with a
# window, so the marks are drawn into the saved image, whose pixels map
# linearly onto the die given as its area.
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set groups {}
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - [$die xMin]) * $scale}]
  set x1 [expr {([$box xMax] - [$die xMin]) * $scale}]
  set y0 [expr {([$die yMax] - [$box yMax]) * $scale}]
  set y1 [expr {([$die yMax] - [$box yMin]) * $scale}]
  lappend cells [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] gx0 gy0 gx1 gy1
    dict set groups $group [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
  } else {
    dict set groups $group [list $x0 $y0 $x1 $y1]
  }
}
if {[dict size $groups] > 0} {
  set margin [expr {2.0 * $dbu * $scale}]
  set frames {}
  dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    lappend frames [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  exec convert $::env(PNR_IMAGE) -fill magenta -stroke none -draw [join $cells " "] \
    -fill none -stroke magenta -strokewidth [expr {max(2, $width / 400)}] -draw [join $frames " "] $::env(PNR_IMAGE)
}
puts "wrote $::env(PNR_IMAGE), [llength $cells] spare cells in [dict size $groups] groups marked"
