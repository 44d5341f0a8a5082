# Verilog netlist of a placed DEF

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Leave out taps, fill and decaps, which hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "def_netlist: wrote $::env(NETLIST_OUT) without [llength $physical] kinds of physical cells"
