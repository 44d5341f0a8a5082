# Scan chain helpers

proc ::scan_clock_root {net} {
  # Follow the clock net back through buffers, inverters and clock gates
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return "[[$inst getMaster] getName]"
    }
    set net $input
  }
  return "none"
}
