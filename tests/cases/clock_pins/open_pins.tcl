# Open clock pins on the top's tree database (build/top/cts.odb, changed in memory only). A gate clone's
# open pin must join the clock of a clone of its gate; a flop's open pin must stop the repair. Run by hand
# from the top of the repository: openroad -exit tests/cases/clock_pins/open_pins.tcl
source flow/top/clock_pins.tcl
read_db [expr {[info exists ::env(CLOCK_PINS_DB)] ? $::env(CLOCK_PINS_DB) : "build/top/cts.odb"}]
set block [ord::get_db_block]

# CLONE
set clone ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {_\d+$} [$inst getName]]} {
    set clone $inst
    break
  }
}
if {$clone eq ""} { error "clock pins case: no gate clone in the database" }
[$clone findITerm CLK] disconnect
set nets [clock_pins::reconnect]
set after [[$clone findITerm CLK] getNet]
set sibling_nets {}
foreach inst [$block getInsts] {
  if {$inst ne $clone && [clock_pins::gate_base [$inst getName]] eq [clock_pins::gate_base [$clone getName]]} {
    lappend sibling_nets [[[$inst findITerm CLK] getNet] getName]
  }
}
if {$after eq "NULL" || [$after getName] ni $sibling_nets} {
  error "clock pins case: the clone did not join the clock of a clone of its gate"
}
puts "clock pins case: the clone joined [$after getName]"

# FLOP
set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch] && [$inst findITerm CLK] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL" && ![[[$inst findITerm CLK] getNet] isDoNotTouch]} {
    set flop $inst
    break
  }
}
[$flop findITerm CLK] disconnect
if {![catch {clock_pins::reconnect} message]} {
  error "clock pins case: a flop without a clock passed"
}
puts "clock pins case: the flop stopped the repair ($message)"
puts "clock pins case: PASS"
