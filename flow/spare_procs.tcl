# Spare cell plan and check

# Every spare instance and net carries this prefix
set ::spare_prefix spare_

# Cells of a group in the order they are placed. The tie cell goes first, and
# the rest gather round it.
set ::spare_kit {
  tielo 1 TIELOx1_ASAP7_75t_R
  sdfh 2 SDFHx1_ASAP7_75t_R
  ao22 1 AO22x1_ASAP7_75t_R
  oa22 1 OA22x2_ASAP7_75t_R
  nand2 2 NAND2x1_ASAP7_75t_R
  nor2 2 NOR2x1_ASAP7_75t_R
  inv 2 INVx1_ASAP7_75t_R
}

# Largest grid pitch and the reach that every free row point must be within
# of a group centre, in um
set ::spare_pitch_limit 33.0
set ::spare_reach 25.0

# Coverage is sampled on every fourth row, every this many sites
set ::spare_sample_rows 4
set ::spare_sample_sites 20

# Free spans of the rows, less blocks with their halos, taps, endcaps and
# hard placement blockages, as {start end origin step orient} lists by row height
# in free_var. Returns the row height, the row heights in order and the
# rows' extent.
proc ::spare_free_rows {block free_var} {
  upvar 1 $free_var free
  set free {}
  set height ""
  foreach row [$block getRows] {
    set site_height [[$row getSite] getHeight]
    if {$height eq ""} {
      set height $site_height
    } elseif {$site_height != $height} {
      error "spare cells: rows of two heights ($height and $site_height)"
    }
    lassign [$row getOrigin] x y
    set step [$row getSpacing]
    dict lappend free $y [list $x [expr {$x + [$row getSiteCount] * $step}] $x $step [$row getOrient]]
  }
  if {$height eq ""} {
    error "spare cells: the block has no rows"
  }
  set ys [lsort -integer [dict keys $free]]
  set base [lindex $ys 0]
  foreach y $ys {
    if {($y - $base) % $height != 0} {
      error "spare cells: row at $y is off the $height grid from $base"
    }
  }

  # Obstacles, filed under every row height they cover
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Soft blockages only keep global placement out of the top's channels
  # between the partitions, where spares are wanted as much as anywhere
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y [expr {$base + (($y0 - $base) / $height) * $height}]
    for {} {$y < $y1} {incr y $height} {
      if {[dict exists $free $y]} {
        dict lappend blocked $y [list $x0 $x1]
      }
    }
  }

  # Cut the obstacles out and keep whole sites
  set x_min ""
  set x_max ""
  foreach y $ys {
    set cuts [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    set spans {}
    foreach row [dict get $free $y] {
      lassign $row start end origin step orient
      set x_min [expr {$x_min eq "" ? $start : min($x_min, $start)}]
      set x_max [expr {$x_max eq "" ? $end : max($x_max, $end)}]
      set pieces [list [list $start $end]]
      foreach cut $cuts {
        lassign $cut cut_start cut_end
        set kept {}
        foreach piece $pieces {
          lassign $piece a b
          if {$cut_end <= $a || $cut_start >= $b} {
            lappend kept $piece
            continue
          }
          if {$cut_start > $a} {
            lappend kept [list $a $cut_start]
          }
          if {$cut_end < $b} {
            lappend kept [list $cut_end $b]
          }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece a b
        set a [expr {$origin + (($a - $origin + $step - 1) / $step) * $step}]
        set b [expr {$origin + (($b - $origin) / $step) * $step}]
        if {$b > $a} {
          lappend spans [list $a $b $origin $step $orient]
        }
      }
    }
    dict set free $y [lsort -integer -index 0 $spans]
  }
  return [list $height $ys $x_min $base $x_max [expr {[lindex $ys end] + $height}]]
}

# Nearest free place for a cell of the given width to a point, by the
# distance of the cell centre, as {distance y x orient}; ties go to the
# lower row, then the western place
proc ::spare_nearest {free_var ys height x y width} {
  upvar 1 $free_var free
  set half_height [expr {$height / 2}]
  set half_width [expr {$width / 2}]
  set best ""
  set start [lsearch -sorted -integer -bisect $ys [expr {$y - $half_height}]]
  foreach direction {-1 1} {
    set index [expr {$direction < 0 ? $start : $start + 1}]
    while {$index >= 0 && $index < [llength $ys]} {
      set row_y [lindex $ys $index]
      set dy [expr {abs($row_y + $half_height - $y)}]
      if {$best ne "" && $dy > [lindex $best 0]} {
        break
      }
      foreach span [dict get $free $row_y] {
        lassign $span a b origin step orient
        if {$b - $a < $width} {
          continue
        }
        set place [expr {$origin + (($x - $half_width - $origin + $step / 2) / $step) * $step}]
        set place [expr {min(max($place, $a), $b - $width)}]
        set candidate [list [expr {abs($place + $half_width - $x) + $dy}] $row_y $place $orient]
        if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]
            || ([lindex $candidate 0] == [lindex $best 0] && ($row_y < [lindex $best 1]
                || ($row_y == [lindex $best 1] && $place < [lindex $best 2])))} {
          set best $candidate
        }
      }
      incr index $direction
    }
  }
  return $best
}

# Take a placed cell's sites out of its row's free spans
proc ::spare_take {free_var y x width} {
  upvar 1 $free_var free
  set spans {}
  foreach span [dict get $free $y] {
    lassign $span a b origin step orient
    if {$x >= $a && $x + $width <= $b} {
      if {$x > $a} {
        lappend spans [list $a $x $origin $step $orient]
      }
      if {$x + $width < $b} {
        lappend spans [list [expr {$x + $width}] $b $origin $step $orient]
      }
    } else {
      lappend spans $span
    }
  }
  dict set free $y $spans
}

# One group round a point. With a tile given as {x0 y0 x1 y1}, the group is
# left out ("") when its tie cell would stand outside the tile.
proc ::spare_group {free_var ys height widths number x y {tile {}}} {
  upvar 1 $free_var free
  set cells {}
  set label [format "%sg%02d" $::spare_prefix $number]
  foreach {kind count master} $::spare_kit {
    set width [dict get $widths $master]
    for {set index 1} {$index <= $count} {incr index} {
      set best [::spare_nearest free $ys $height $x $y $width]
      if {$best eq ""} {
        error "spare cells: no free site for ${label}_${kind}_$index"
      }
      lassign $best distance row_y place orient
      if {$kind eq "tielo"} {
        set centre_x [expr {$place + $width / 2}]
        set centre_y [expr {$row_y + $height / 2}]
        if {$tile ne ""} {
          lassign $tile x0 y0 x1 y1
          if {$centre_x < $x0 || $centre_x >= $x1 || $centre_y < $y0 || $centre_y >= $y1} {
            return ""
          }
        }
        set x $centre_x
        set y $centre_y
      }
      ::spare_take free $row_y $place $width
      lappend cells [list ${label}_${kind}_$index $master $place $row_y $orient $width]
    }
  }
  return $cells
}

# Centre of a group's cells
proc ::spare_centre {cells height} {
  set x0 ""
  foreach cell $cells {
    lassign $cell name master x y orient width
    if {$x0 eq ""} {
      lassign [list $x $y [expr {$x + $width}] [expr {$y + $height}]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $width)}]
    set y1 [expr {max($y1, $y + $height)}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Plan of a block from its rows, blocks, taps and blockages alone, so that
# the stage and every later check find the same one. Returns a dict of the
# cells ({name master x y orient width}), the group and tile counts, and
# the pitch and reach (farthest sampled row point from a group centre) in
# database units.
proc ::spare_plan {block} {
  set db [ord::get_db]
  set widths {}
  foreach {kind count master_name} $::spare_kit {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name in the libraries"
    }
    dict set widths $master_name [$master getWidth]
  }
  lassign [::spare_free_rows $block free] height ys x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]

  # Sample the free rows before any spare takes a site
  set samples {}
  set last [lindex $ys end]
  foreach y $ys {
    if {(($y - $y0) / $height) % $::spare_sample_rows != 0 && $y != $last} {
      continue
    }
    foreach span [dict get $free $y] {
      lassign $span a b origin step
      for {set x $a} {$x < $b} {incr x [expr {$step * $::spare_sample_sites}]} {
        lappend samples $x [expr {$y + $height / 2}]
      }
      lappend samples $b [expr {$y + $height / 2}]
    }
  }

  # Square grid over the rows' extent, one group a tile
  set limit [expr {int(round($::spare_pitch_limit * $dbu))}]
  set width [expr {$x1 - $x0}]
  set depth [expr {$y1 - $y0}]
  set columns [expr {($width + $limit - 1) / $limit}]
  set lines [expr {($depth + $limit - 1) / $limit}]
  set pitch [expr {max(($width + $columns - 1) / $columns, ($depth + $lines - 1) / $lines)}]
  set grid_x [expr {$x0 + ($width - $columns * $pitch) / 2}]
  set grid_y [expr {$y0 + ($depth - $lines * $pitch) / 2}]
  set cells {}
  set centres {}
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile_x [expr {$grid_x + $column * $pitch}]
      set tile_y [expr {$grid_y + $line * $pitch}]
      set tile [list $tile_x $tile_y [expr {$tile_x + $pitch}] [expr {$tile_y + $pitch}]]
      set group [::spare_group free $ys $height $widths [expr {$number + 1}] \
                   [expr {$tile_x + $pitch / 2}] [expr {$tile_y + $pitch / 2}] $tile]
      if {$group eq ""} {
        continue
      }
      incr number
      lappend cells {*}$group
      lappend centres [::spare_centre $group $height]
    }
  }
  set tiles $number

  # Distance of every sample to its nearest group, then more groups at the
  # farthest sample until every sample is within reach
  set reach [expr {int(round($::spare_reach * $dbu))}]
  set nearest {}
  foreach {x y} $samples {
    set best ""
    foreach centre $centres {
      lassign $centre cx cy
      set d2 [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$best eq "" || $d2 < $best} {
        set best $d2
      }
    }
    lappend nearest $best
  }
  while 1 {
    set far -1
    set far_index -1
    set index 0
    foreach d2 $nearest {
      if {$d2 > $far} {
        set far $d2
        set far_index $index
      }
      incr index
    }
    if {$far <= $reach * $reach} {
      break
    }
    if {$number >= 10 * ($tiles + 1)} {
      error "spare cells: $number groups leave a row point [format %.1f [expr {sqrt($far) / $dbu}]] um from a group"
    }
    set x [lindex $samples [expr {2 * $far_index}]]
    set y [lindex $samples [expr {2 * $far_index + 1}]]
    incr number
    set group [::spare_group free $ys $height $widths $number $x $y]
    lappend cells {*}$group
    lassign [::spare_centre $group $height] cx cy
    set updated {}
    foreach {x y} $samples d2 $nearest {
      lappend updated [expr {min($d2, ($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy))}]
    }
    set nearest $updated
  }
  return [dict create cells $cells groups $number tiles $tiles pitch $pitch \
            reach [expr {sqrt(max($far, 0))}] samples [expr {[llength $samples] / 2}]]
}

# ::spare_problems ?block? returns one line for each spare that is missing,
# moved, not fixed or connected to anything but its own group's tie cell,
# and an empty list when every spare of the plan is in place.
proc ::spare_problems {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set problems {}
  set planned {}
  foreach cell [dict get [::spare_plan $block] cells] {
    lassign $cell name master x y orient
    dict set planned $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name ($master) is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], planned as $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend problems "$name moved to [$inst getLocation] [$inst getOrient], planned at $x $y $orient"
    }
    if {![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }

    # Inputs on the group's tie net, outputs open
    regexp "^(${::spare_prefix}g\\d+)_" $name -> group
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
        continue
      }
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match *_tielo_* $name]} {
          if {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
            lappend problems "$name/$pin does not drive ${group}_tie"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend problems "$name/$pin drives [$net getName]"
        }
      } elseif {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
        lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on the tie net of $group"
      }
    }
  }

  # Spare nets reach their own group alone, and no spare stands outside the plan
  foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match $::spare_prefix* $net_name]} {
      continue
    }
    if {![regexp "^(${::spare_prefix}g\\d+)_" $net_name -> group]} {
      lappend problems "$net_name belongs to no group"
      continue
    }
    foreach iterm [$net getITerms] {
      set other [[$iterm getInst] getName]
      if {![string match ${group}_* $other]} {
        lappend problems "$net_name reaches $other/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend problems "$net_name reaches port [$bterm getName]"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::spare_prefix* $name] && ![dict exists $planned $name]} {
      lappend problems "$name is not in the plan"
    }
  }
  return $problems
}
