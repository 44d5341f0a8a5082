# Picture of a metal-only change

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Window: the changed nets' wires, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set boxes {}
set names {}
set wires [open $::env(METAL_WIRES)]
foreach line [split [string trim [read $wires]] "\n"] {
  lassign $line name layer bx0 by0 bx1 by1
  lappend boxes [list $name $bx0 $by0 $bx1 $by1]
  if {[lsearch -exact $names $name] < 0} {
    lappend names $name
  }
  set x0 [expr {min($x0, $bx0)}]
  set y0 [expr {min($y0, $by0)}]
  set x1 [expr {max($x1, $bx1)}]
  set y1 [expr {max($y1, $by1)}]
}
close $wires
set margin [expr {4 * $dbu}]
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]

# Cells and pins only: the changed wires are drawn over the image below,
# since the viewer's highlight needs a window
set options {}
foreach {control value} {
  "Nets/Signal" false "Nets/Clock" false "Nets/Power" false "Nets/Ground" false
  "Instances/Physical/*" false "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
set width 1600
save_image -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] \
  -width $width {*}$options $::env(METAL_IMAGE)

# One colour a net, the used spares framed in magenta
set scale [expr {double($width) / ($x1 - $x0)}]
set colours {red orange yellow lime cyan dodgerblue violet white salmon gold}
set draw {}
set index 0
set legend {}
foreach name $names {
  dict set legend $name [lindex $colours [expr {$index % [llength $colours]}]]
  incr index
}
foreach box $boxes {
  lassign $box name bx0 by0 bx1 by1
  lappend draw -fill [dict get $legend $name] -stroke none -draw [format "rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {($bx0 - $x0) * $scale}] [expr {($y1 - $by1) * $scale}] \
    [expr {max(($bx1 - $x0) * $scale, ($bx0 - $x0) * $scale + 2)}] [expr {max(($y1 - $by0) * $scale, ($y1 - $by1) * $scale + 2)}]]
}
foreach name $::env(METAL_SPARES) {
  set box [[$block findInst $name] getBBox]
  lappend draw -fill none -stroke magenta -strokewidth 3 -draw [format "rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {([$box xMin] - $x0) * $scale}] [expr {($y1 - [$box yMax]) * $scale}] \
    [expr {([$box xMax] - $x0) * $scale}] [expr {($y1 - [$box yMin]) * $scale}]]
}
exec convert $::env(METAL_IMAGE) {*}$draw $::env(METAL_IMAGE)
dict for {name colour} $legend {
  puts "metal picture: $name in $colour"
}
puts [format "metal picture: %.1f x %.1f um from (%.1f, %.1f) in $::env(METAL_IMAGE)" \
  [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
