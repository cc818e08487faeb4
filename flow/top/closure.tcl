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

# FINAL DATABASE
read_db $build/final.odb
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use HB1xp67_ASAP7_75t_R
source flow/top/routing_layers.tcl
file mkdir $build/reports
remove_fillers

array set standing {}
foreach inst [$block getInsts] {
  set standing([$inst getName]) [[$inst getMaster] getName]
}

proc worst_by_corner {side} {
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%s %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
  }
  return [join $lines ", "]
}

set ::clock_tree_built 1
read_sdc constraints/capbuf/func.sdc
set_propagated_clock [all_clocks]
puts "start, functional mode: setup [worst_by_corner max], hold [worst_by_corner min]"

# HOLD CELLS ON FAILING SETUP PATHS
# The first round's shift-mode hold pass judged setup at the 10 ns scan clock, so it put its delay cells on
# nets shared with functional setup paths: up to ten HB1xp67 on a request input ahead of the fanout that
# reaches both reader 4's early queue registers and its late newest registers. Every hold cell through
# which a functional setup path fails at SS is taken out, and hold is repaired again below with setup
# judged in the functional mode.
set failing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  if {![string match {HB*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins $name/Y] slack_max]
  if {$slack ne "INF" && $slack < 0} {
    lappend failing $name
  }
}
puts "closure: [llength $failing] hold cells on failing setup paths"

# The cells go before the incremental global route starts, since with it running the removal stopped with
# GRT-0703. The nets that they joined then hold the guides of one part only, and setup repair stopped on
# them with RSZ-0074, so they are marked by reconnecting a pin and routed in a global round of their own.
set joined {}
foreach name $failing {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend joined [$net getName] }
  }
}
if {[llength $failing]} {
  remove_buffers {*}$failing
}
global_route -start_incremental
set rejoined 0
foreach name [lsort -unique $joined] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
  incr rejoined
}
global_route -end_incremental
puts "closure: $rejoined joined nets given new guides"
global_route -start_incremental
puts "after removal, functional mode: setup [worst_by_corner max], hold [worst_by_corner min]"

# SETUP REPAIR
# Sizing only, so that no new cell stands on a path that hold repair needs.
repair_timing -setup -setup_margin 5 -max_iterations 300 -skip_buffering -skip_gate_cloning -verbose
puts "after setup repair, functional mode: setup [worst_by_corner max]"

# HOLD REPAIR
# The functional mode with scan_en free, so that shift paths are repaired with setup judged on the
# functional clock.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose
set_case_analysis 0 [get_ports scan_en]
puts "after hold repair, functional mode: setup [worst_by_corner max], hold [worst_by_corner min]"

report_checks -path_delay max -corner SS -group_path_count 5 -format end > $build/reports/closure_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $build/reports/closure_hold.rpt

# RESET SYNCHRONIZER REMOVAL
# In the scan modes the tester drives rst_core_n on the core clock, and the synchronizer's clock leaf comes
# about 210 ps after the mean arrival that the input budget counts from, so removal failed by 131 ps at SS.
# Delay cells at the two set pins delay only the release into the synchronizer, one at a time until removal
# has 10 ps at SS; its recovery in the functional mode is bounded to one core period from the port.
# A second SDC read in one session adds to the first, so the functional exceptions on rst_core_n go first;
# otherwise its false hold path hides the removal check.
unset_path_exceptions -setup -hold -from [get_ports rst_core_n]
read_sdc constraints/capbuf/shift.sdc
set_propagated_clock [all_clocks]
set reset_loads [get_pins {u_reset_sync.first_stage*/SETN u_reset_sync.second_stage*/SETN}]
proc reset_removal {loads} {
  set worst INF
  foreach pin $loads {
    set slack [get_property $pin slack_min]
    if {$worst eq "INF" || ($slack ne "INF" && $slack < $worst)} { set worst $slack }
  }
  return $worst
}
if {[reset_removal $reset_loads] eq "INF"} {
  error "no removal check reaches the reset synchronizer in the shift mode"
}
# insert_buffer appends a number to the names that it is given, so each new cell is found as the driver of
# the set pins.
proc reset_driver {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [[$other getInst] getName] }
  }
  error "no driver for [get_full_name $pin]"
}
set loads $reset_loads
set reset_cells 0
while {[reset_removal $reset_loads] < 10 && $reset_cells < 8} {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $loads -buffer_name reset_sync_delay \
    -net_name reset_sync_delay
  set loads [get_pins [reset_driver [lindex $loads 0]]/A]
  incr reset_cells
}
puts "closure: $reset_cells delay cells at the reset synchronizer, removal [reset_removal $reset_loads] ps"
report_checks -path_delay min -to $reset_loads -format end
report_checks -path_delay min -corner FF -group_path_count 5 -format end > $build/reports/closure_shift_hold.rpt
report_checks -path_delay min -corner SS -through [get_ports rst_core_n] -format end

# CHANGED CELLS AND LEGALIZATION
# A cell that changed only its flavour keeps its footprint, place and wires.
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
puts "closure: [llength $changed_cells] cells added or resized, $flavour_swaps that changed only their flavour, [llength $failing] removed"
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

# GUIDES FOR THE CHANGED NETS
# The incremental global route gives new guides to the nets of new, resized and moved cells. The detailed
# route (flow/top/eco_route.tcl) then routes every signal net again.
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "closure: [dict size $changed_nets] nets with new guides"
global_route -end_incremental -congestion_report_file $build/reports/closure_congestion.rpt
global_connect
write_db $build/closure_global.odb
