# Verilog netlist from a placed DEF

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Leave out tap, fill and decap cells, which have no logic
set physical {}
foreach master {TAPCELL* FILLER* DECAP*} {
  lappend physical ${master}_ASAP7_75t_R ${master}_ASAP7_75t_L ${master}_ASAP7_75t_SL
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
