set build [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/top"}]
if {[info exists ::env(TOP_THREADS)]} {
  set_thread_count $::env(TOP_THREADS)
}

# LIBERTY AT SS AND FF
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set bank_views [file dirname $::env(TOP_BANK_LIB)]
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {R L} {
    dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*] 0]
    }
  }
  read_liberty -corner $corner $bank_views/capbuf_bank_[string tolower $corner].lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFF*_L DHL*_L DLL*_L}

# ROUTED DATABASE AND ITS PARASITICS
# The round starts from the routed database with the parasitics extracted from it, so hold is repaired on
# the clock arrivals of the routed tree. On global-route parasitics the tree's bank branches read up to
# 300 ps slower than at placement, and repair there made no progress.
read_db $build/routed.odb
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build/routed.spef
}
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use HB1xp67_ASAP7_75t_R
source flow/top/routing_layers.tcl
file mkdir $build/reports
remove_fillers

# Cells that stand now keep their place; only new and resized cells move in legalization.
array set standing {}
foreach inst [$block getInsts] {
  set standing([$inst getName]) [[$inst getMaster] getName]
}

proc hold_by_corner {} {
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%s %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  return [join $lines ", "]
}

proc setup_by_corner {} {
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%s %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]]
  }
  return [join $lines ", "]
}

# SLEW AND SETUP REPAIR
# On the extracted parasitics of the routed database, in the functional mode with its scan_en of 0; nets
# that repair changes are estimated from placement until they are routed again. Setup repair is given
# -max_iterations 300 (TOP_ECO_SETUP_ITERATIONS sets another value), which after the tree did not bound the
# iterations that the repair reports (see the tree stage). Not yet run.
set ::clock_tree_built 1
global_route -start_incremental
read_sdc constraints/capbuf/func.sdc
set_propagated_clock [all_clocks]
# OPEN CLOCK PINS
# A database from a tree built before the stage checked its clock pins may hold gate clones without a
# clock; they join their siblings' nets here and are routed with the changed nets.
source flow/top/clock_pins.tcl
set clock_pin_nets [clock_pins::reconnect]

# CLOCK BALANCE
# The extracted wires moved the west column's registers about 100 ps earlier than the global-route
# estimate that the route stage balanced on, so the regions are matched once more on the extraction. New
# delay buffers are new cells and the line ends' nets are routed again with them.
source flow/top/groute_clock_balance.tcl
set balance_feeds [groute_clock_balance::once $build/reports/eco_clock_balance.txt]
puts "clock balance: [llength $balance_feeds] regions changed"

puts "before repair, functional mode: setup [setup_by_corner]"
# A round that must stay small (TOP_ECO_SMALL=1) leaves slew alone and repairs setup by sizing only, so
# that only hold buffers and the balance's delay buffers are new: on the fifth pass the full round changed
# 12,950 cells and 23,406 nets, and the detailed router stood at 67,347 violations and 45.5 GB after
# 57 minutes.
# It is the default (TOP_ECO_SMALL=0 asks for the full round).
set small [expr {[info exists ::env(TOP_ECO_SMALL)] ? $::env(TOP_ECO_SMALL) : 1}]
set setup_limit [expr {[info exists ::env(TOP_ECO_SETUP_ITERATIONS)] ? $::env(TOP_ECO_SETUP_ITERATIONS) : 300}]
if {$small} {
  repair_timing -setup -setup_margin 5 -max_iterations $setup_limit -skip_buffering -skip_gate_cloning -verbose
} else {
  repair_design
  repair_timing -setup -setup_margin 5 -max_iterations $setup_limit -verbose
}
puts "after repair, functional mode: setup [setup_by_corner]"

# HOLD REPAIR
# The functional mode first and the shift mode last, since a later read of the functional mode keeps the
# core reset's test-mode input delay. Hold is repaired with scan_en free in the functional mode, so that
# shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
puts "before repair, functional mode: hold [hold_by_corner]"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
puts "after repair, functional mode: hold [hold_by_corner]"
read_sdc constraints/capbuf/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
puts "before repair, shift mode: hold [hold_by_corner]"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
puts "after repair, shift mode: hold [hold_by_corner]"

# New cells and resized ones are the changed cells. A cell that only changed its threshold voltage keeps
# its footprint and pin shapes (the kit's flavours share one layout), so it keeps its place and its
# nets' wires: in the seventh pass's round 2,508 of 3,009 resized cells were such swaps, and among the
# nets that they sent to the router again was a scan enable net whose load at
# u_read_cluster.g_reader[2].u_sequencer.g_decode[2].bank_q[1] then had no free access point (DRT-1231,
# three rounds; nothing around that flop had moved).
proc same_cell_other_flavour {a b} {
  expr {[regsub {_ASAP7_75t_(R|L|SL)$} $a {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b {}]}
}
set changed_cells {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists standing($name)]} {
    lappend changed_cells $inst
  } elseif {$standing($name) ne $master} {
    if {[same_cell_other_flavour $standing($name) $master]} {
      incr flavour_swaps
    } else {
      lappend changed_cells $inst
    }
  }
}
puts "eco: [llength $changed_cells] cells added or resized, $flavour_swaps that changed only their flavour"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists standing($name)]
      && ($standing($name) eq [[$inst getMaster] getName]
          || [same_cell_other_flavour $standing($name) [[$inst getMaster] getName]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF THE CHANGED NETS
# Every net on a changed cell loses its wires, and the incremental global route gives it new guides, so
# the detailed router routes it again.
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
foreach net [concat $balance_feeds $clock_pin_nets] {
  dict set changed_nets [$net getName] $net
}

# The detailed route (flow/top/eco_route.tcl) routes every signal net again from its guides, since four
# rounds that kept the unchanged nets' wires stopped in the router's first pass with DRT-1231 at a pin that
# the round had not touched (runs/top_a0_pass7.rst). The changed nets get new guides here; the others keep
# those of the route stage.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets with new guides"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
global_connect
write_db $build/eco_global.odb
