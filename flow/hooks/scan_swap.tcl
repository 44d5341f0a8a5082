# Scan flop swap

# Every plain flop becomes the scan flop of the same drive and flavor. The
# synchronizer stages keep their plain flops, so that no chain passes through
# a crossing. The scan input stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Collect the flops first, since the swap changes the instance list
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    lappend kept $name
  } else {
    lappend flops [list $inst $drive $flavor]
  }
}

# Swap each flop, keeping its name and nets
foreach entry $flops {
  lassign $entry inst drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavor in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}

# Report what is left plain
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    dict incr plain $master_name
  }
}
puts "scan swap: [llength $flops] flops swapped, [llength $kept] synchronizer stages kept"
foreach {master count} $plain {
  puts "scan swap: $count plain $master left"
}
