# Unbuffered input ports

# Take the port buffer off each port in DIRECT_PORTS, so that the port drives
# its loads itself, and freeze the net, so that repair puts no cell back.
set block [ord::get_db_block]
foreach name $::env(DIRECT_PORTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "direct ports: no net on port $name"
  }
  set net [$port getNet]

  # Move the buffer's loads onto the port net
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set master [[$buffer getMaster] getName]
    if {![$iterm isInputSignal] || ![string match BUF* $master]} {
      continue
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach load [$buffered getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $net
      }
    }
    puts "direct ports: $name loses [$buffer getName] ($master)"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }

  $net setDoNotTouch 1
}
