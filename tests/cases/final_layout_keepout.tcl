# A copy of a top layout with one cell moved into the monitor keep-out and an M2 strap of VSS across it.
# check_final_layout.tcl must fail on both. FAULT_DB names the layout, FAULT_OUT the copy.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMin] + round(0.4 * [$die dx])}]
set y [expr {[$die yMin] + round(0.5 * [$die dy])}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    $inst setLocation $x $y
    puts "moved [$inst getName] to the keep-out's centre"
    break
  }
}

set layer [[ord::get_db_tech] findLayer M2]
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap $layer [expr {$x - 20000}] [expr {$y - 200}] [expr {$x + 20000}] [expr {$y + 200}] STRIPE
puts "laid an M2 strap of VSS across the keep-out"

write_db $::env(FAULT_OUT)
