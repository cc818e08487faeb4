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

# The routed database is filled and extracted twice: as routed.* for the hold round of the ECO stage, and
# after that round as final.*.
set final_from [expr {[info exists ::env(TOP_FINAL_FROM)] ? $::env(TOP_FINAL_FROM) : "route"}]
set target [expr {[info exists ::env(TOP_FINAL_TO)] ? $::env(TOP_FINAL_TO) : "final"}]
read_db $build/$final_from.odb
set block [ord::get_db_block]
file mkdir $build/reports

# FILL
# Plain fillers only, since the decaps carry M1 shapes and fill goes in after routing. Each flavour needs
# its own, because a filler takes the implant of the gap that it fills. The top's cells cover a fifth of
# its rows, and filling every gap took 15 million cells (a 3 GB database), so only the 10 um bins that hold
# a logic cell, and their neighbours, are filled: the others are covered by temporary blockages.
set bin [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $bin}]
  set row [expr {($y - [$core yMin]) / $bin}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set used([expr {$column + $i}],[expr {$row + $j}]) 1
    }
  }
}
set blockages {}
for {set row 0} {$row < $rows} {incr row} {
  set start -1
  for {set column 0} {$column <= $columns} {incr column} {
    set empty [expr {$column < $columns && ![info exists used($column,$row)]}]
    if {$empty && $start < 0} {
      set start $column
    } elseif {!$empty && $start >= 0} {
      set x1 [expr {[$core xMin] + $start * $bin}]
      set y1 [expr {[$core yMin] + $row * $bin}]
      set x2 [expr {min([$core xMin] + $column * $bin, [$core xMax])}]
      set y2 [expr {min($y1 + $bin, [$core yMax])}]
      lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      set start -1
    }
  }
}
puts "fill: [llength $blockages] empty stretches left unfilled"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# The spare gates are dont_touch, which global_connect skips, so they take their supply pins here.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches from the database in memory.
write_db $build/$target.odb
write_def $build/$target.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/$target.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same file, each by its own read_spef.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$target.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/$target.spef
}

# TIMING BY MODE
# Setup at SS and hold at FF, each mode with its own constraints as sign-off reads them.
set ::clock_tree_built 1
set summary [open $build/reports/${target}_summary.txt w]
foreach mode {func shift capture} {
  read_sdc constraints/capbuf/$mode.sdc
  set_propagated_clock [all_clocks]
  set setup [sta::worst_slack_scene [sta::find_scene SS] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]
  set hold_ss [sta::worst_slack_scene [sta::find_scene SS] min]
  set hold_ff [sta::worst_slack_scene [sta::find_scene FF] min]
  puts $summary [format "%-8s setup at SS %7.1f ps (tns %.1f ps), hold at SS %6.1f ps, hold at FF %6.1f ps" $mode \
    [expr {1e12 * $setup}] [expr {1e12 * $tns}] [expr {1e12 * $hold_ss}] [expr {1e12 * $hold_ff}]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes SS \
    -fields {slew cap fanout} -digits 1 > $build/reports/${target}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -scenes FF \
    -fields {slew cap fanout} -digits 1 > $build/reports/${target}_${mode}_hold.rpt
}

# ELECTRICAL CHECKS
read_sdc constraints/capbuf/func.sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${target}_electrical.rpt
set electrical [dict create]
foreach {check kind} {max_slew slew max_capacitance capacitance max_fanout fanout} {
  dict set electrical $kind [sta::${check}_violation_count]
}
puts $summary "electrical violations: $electrical"

# SIZE
set cells 0
set cell_area 0.0
set counts [dict create clock 0 hold 0 buffer 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr counts clock
  } elseif {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
    dict incr counts hold
  } elseif {[string match BUF* [$master getName]]} {
    dict incr counts buffer
  }
}
puts $summary [format "cells %d without taps and fill, cell area %.0f um2" $cells $cell_area]
puts $summary "clock tree cells [dict get $counts clock], hold buffers [dict get $counts hold], other buffers [dict get $counts buffer]"
close $summary
puts [read [open $build/reports/${target}_summary.txt]]
