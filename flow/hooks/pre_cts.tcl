# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average clock wire.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets, so that the tree builder does
# not put the macros on a tree of their own. They are hung on the register
# tree after it is built. Hardened partitions listed in CTS_BLOCK_SINKS stay
# on the nets: the tree builder takes their clock pins as sinks that lie
# earlier than the registers by the insertion delay in their timing views.
set block_sinks {}
if {[info exists ::env(CTS_BLOCK_SINKS)]} {
  set block_sinks $::env(CTS_BLOCK_SINKS)
}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $block_sinks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
