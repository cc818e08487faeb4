# A copy of a bank layout with every third cell swapped to its SLVT twin, a third of the cells against
# the limit of a quarter. check_final_layout.tcl must fail on it. FAULT_DB names the layout, FAULT_OUT the copy.
read_db $::env(FAULT_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

set count 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} [$master getName] -> base] || [$master getType] ne "CORE"} continue
  if {[incr count] % 3} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped of $count cells to SLVT"

write_db $::env(FAULT_OUT)
