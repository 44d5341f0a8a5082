# Restitch against a bad spare

# Reads a placed level, spoils its first spare NAND as RESTITCH_FAULT asks
# (connected, moved or missing) and runs the restitch, which must stop on it
# before it touches a chain.
read_db $::env(RESTITCH_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_g01_nand2_1]
if {$spare eq "NULL"} {
  error "restitch fault: no spare_g01_nand2_1 in $::env(RESTITCH_DB)"
}

# Spoil the spare
switch $::env(RESTITCH_FAULT) {
  connected {
    set net NULL
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm QN] getNet]
        break
      }
    }
    set input [$spare findITerm A]
    set tie [$input getNet]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    $tie setDoNotTouch 1
    $spare setDoNotTouch 1
  }
  moved {
    $spare setPlacementStatus PLACED
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + 54}] $y
    $spare setPlacementStatus FIRM
  }
  missing {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $spare
  }
  default {
    error "restitch fault: RESTITCH_FAULT must be connected, moved or missing"
  }
}

# Run the restitch and keep its message
if {[catch {source $::env(BVP_FLOW)/hooks/scan_restitch.tcl} message]} {
  puts "restitch fault: stopped: $message"
} else {
  puts "restitch fault: the restitch ran through a $::env(RESTITCH_FAULT) spare"
}
