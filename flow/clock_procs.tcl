# Clock arrival at partition pins

# Insertion delays that the partitions' views were written with, as
# {master {clock {corner ps}}}
proc ::read_insertion_delays {masters view_dirs corners} {
  set insertion {}
  foreach master $masters {
    foreach corner $corners {
      set path ""
      foreach dir $view_dirs {
        if {[file exists $dir/${master}_$corner.insertion]} {
          set path $dir/${master}_$corner.insertion
        }
      }
      if {$path eq ""} {
        error "no insertion delay of $master at the $corner corner in $view_dirs"
      }
      set file [open $path]
      foreach {clock value} [read $file] {
        dict set insertion $master $clock $corner $value
      }
      close $file
    }
  }
  return $insertion
}

# Midway between the early and late rising arrival of a clock at a pin
proc ::block_clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Offset of a partition's registers from the top's mean, at each corner
proc ::block_clock_offsets {pin clock delays} {
  set offsets {}
  foreach corner [dict keys $delays] {
    set arrival [::block_clock_arrival $pin $clock $corner]
    set mean [mean_clock_arrival $clock $corner]
    dict set offsets $corner [expr {$arrival + [dict get $delays $corner] - $mean}]
  }
  return $offsets
}

# Earliest, latest and mean arrival at the registers of a clock, blocks left
# out, as {count earliest latest mean}
proc ::register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    lappend times [::block_clock_arrival [get_full_name $pin] $clock $corner]
  }
  if {[llength $times] == 0} {
    error "no registers on $clock"
  }
  set sorted [lsort -real $times]
  return [list [llength $times] [lindex $sorted 0] [lindex $sorted end] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
