# Database, netlist and parasitics of the changed top

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set out $::env(METAL_OUT_DIR)/$::env(METAL_LEVEL)
write_db $out.odb

# Netlist without tap, fill and decap cells, as the flow writes it
set physical {}
foreach master {TAPCELL* FILLER* DECAP*} {
  lappend physical ${master}_ASAP7_75t_R ${master}_ASAP7_75t_L ${master}_ASAP7_75t_SL
}
write_verilog -remove_cells $physical $out.v

# Parasitics with the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(METAL_PLATFORM)/rcx_patterns.rules
write_spef $out.spef
puts "metal final: wrote $out.odb, $out.v and $out.spef"
