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

# NAMES
# A net that shares its name with an instance (the spare ties of earlier placements) is renamed, since the
# netlist reader refuses the pair.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# A net named like a port bit but not on that port (a constant that synthesis named after a tied scan
# output) would read as the port in the written netlist.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename [regsub -all {[][]} $name _]internal
    incr renamed
  }
}
puts "nets renamed apart from ports: $renamed"

# FILL
# Every free site of every row is filled, so each row's well runs unbroken from tap to tap. The decaps take
# most of it: they are 22 sites wide, their M1 stays inside the cell, where no top route runs (the top routes
# from M2 up), and a full fill of plain fillers took 8.5 million cells, more than the sign-off run could hold.
# Each flavour has its own set, because a filler takes the implant of the gap that it fills.
set fillers {}
foreach vt {R L} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_count }
}
puts "fill cells: $fill_count"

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

# TIMING
# Setup at SS and hold at SS and FF in the functional mode. read_sdc adds to the constraints already read, so
# a later mode would keep the first one's exceptions (the shift mode read -2,028 ps here on the functional
# reset bound); the scan modes are timed by sign-off, one session each.
set ::clock_tree_built 1
set summary [open $build/reports/${target}_summary.txt w]
foreach mode {func} {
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
