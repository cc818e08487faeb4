# OPEN CLOCK PINS
# The tree builder leaves a sink's clock pin without a net now and then: on the fifth pass it dropped the
# CLK pins of two gate clones (reader 4's entry 0 and scoreboard slot 3), so their flops had no clock in the
# routed database. A gate clone is connected again to the clock net of its nearest sibling, the clones of
# the same gate share an enable and a clock. Any other open clock pin stops the stage.

namespace eval clock_pins {}

proc clock_pins::gate_base {name} {
  regsub {_\d+$} $name {} base
  return $base
}

# Returns the nets that were connected, so that the caller can route them again.
proc clock_pins::reconnect {} {
  set block [ord::get_db_block]
  set siblings [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open $inst
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend siblings [gate_base [$inst getName]] $inst
    }
  }
  set nets {}
  foreach inst $open {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      error "clock pins: $name/CLK has no net and is no gate clone"
    }
    set base [gate_base $name]
    if {![dict exists $siblings $base]} {
      error "clock pins: $name/CLK has no net and no clone of its gate has a clock"
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best ""
    foreach sibling [dict get $siblings $base] {
      lassign [$sibling getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $sibling
      }
    }
    set net [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    lappend nets $net
    puts [format "clock pins: %s/CLK joined %s, the clock of %s, %.1f um away" $name [$net getName] \
      [$nearest getName] [ord::dbu_to_microns $best]]
  }
  puts "clock pins: [llength $open] open clock pins connected"
  return $nets
}
