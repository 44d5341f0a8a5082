# Parasitics of a final layout for its timing views

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Set the cut resistances of the platform's RC settings
# The technology LEF has none. The settings give them in kilohms.
set settings [open $::env(EXTRACT_PLATFORM)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no cut resistance in $::env(EXTRACT_PLATFORM)/setRC.tcl"
}
puts "extract: $cuts cut layers given their resistance"

# Extract with the kit's rules, as sign-off does, so that the views' arcs
# agree with sign-off at the partition's pins
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
