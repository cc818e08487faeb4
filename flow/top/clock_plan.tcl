source scripts/clock_tree.tcl

# MEASURE AND EVALUATE
# Without TOP_CLOCK_SDF the session writes the tree's leaves at its corner for the planner
# (flow/top/clock_plan.py); with the planner's SDF it gives the figures after the change.
set leaves_file $report_dir/leaves_$corner.tsv

# LEAF OF EACH SINK
# The buffer above a flop's clock pin, through its clock gate if it has one.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc leaf_of {inst} {
  set driver [driver_of [$inst findITerm CLK]]
  while {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set driver [driver_of [$driver findITerm CLK]]
  }
  return $driver
}

proc fanout_of {inst} {
  set net [[$inst getFirstOutput] getNet]
  expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}
}

proc cell_delay {inst} {
  set name [$inst getName]
  set in [arrival [get_pins $name/A]]
  set out [arrival [get_pins $name/Y]]
  if {$in eq "" || $out eq ""} { return "" }
  expr {$out - $in}
}

# DELAY OF ONE STAGE
# Measured on the regions' own delay chains, the cell that every planned stage uses.
set stage_delays {}
foreach inst [$block getInsts] {
  if {[string match clock_delay_*_buffer [$inst getName]]} {
    set delay [cell_delay $inst]
    if {$delay ne ""} { lappend stage_delays $delay }
  }
}
if {![llength $stage_delays]} { fail "$corner: no delay stage of the regions has an arrival" }
set stage [expr {[::tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]

# PORT REGISTERS BY LEAF
# Every register counts for the mean; a leaf's port registers give its offsets.
set mean [mean_clock_arrival clk_core]
set leaves {}
set registers {}
dict for {name clock} $sinks {
  if {$clock ne "clk_core"} continue
  set inst [$block findInst [file dirname $name]]
  if {[[$inst getMaster] isBlock]} continue
  set leaf [leaf_of $inst]
  if {$leaf eq ""} continue
  dict incr registers [$leaf getName]
  if {![dict exists $port_registers $name]} continue
  set latency [arrival [get_pins $name]]
  if {$latency ne ""} { dict lappend leaves [$leaf getName] [expr {$latency - $mean}] }
}

proc summary {label offsets} {
  set over 0
  foreach offset $offsets {
    if {abs($offset) > 55.6} { incr over }
  }
  format "%s: %d port registers, %+.1f to %+.1f ps from the mean, %d beyond 55.6 ps" $label [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over
}

# Nominal delays of a cell's arc, the derates taken out, since the SDF's delays get them again.
proc nominal_delays {inst} {
  set name [$inst getName]
  set pin_in [get_pins $name/A]
  set pin_out [get_pins $name/Y]
  foreach pin [list $pin_in $pin_out] {
    foreach property {arrival_max_rise arrival_min_rise} {
      set time [get_property $pin $property]
      if {![string is double -strict $time] || abs($time) > 1e20} { return "-\t-" }
    }
  }
  set late [expr {([get_property $pin_out arrival_max_rise] - [get_property $pin_in arrival_max_rise]) / 1.05}]
  set early [expr {([get_property $pin_out arrival_min_rise] - [get_property $pin_in arrival_min_rise]) / 0.95}]
  format "%.2f\t%.2f" $early $late
}

# LEAVES FOR THE PLANNER
# A late leaf can lose a stage of its own delay chain (the lane and free-flop delays) where the chain above
# it has one that drives nothing else.
if {$sdf eq ""} {
  set handle [open $leaves_file w]
  puts $handle [format "# corner %s mean_ps %.2f stage_ps %.2f registers %d" $corner $mean $stage \
    [::tcl::mathop::+ {*}[dict values $registers]]]
  puts $handle "leaf\tregisters\tport_registers\tmean_ps\tearliest_ps\tlatest_ps\tleaf_early_ps\tleaf_late_ps\tmaster\tbypass\tbypass_early_ps\tbypass_late_ps\tbypass_master"
  dict for {leaf offsets} $leaves {
    set inst [$block findInst $leaf]
    set candidate ""
    set walk $inst
    while {1} {
      set walk [driver_of [$walk findITerm A]]
      if {$walk eq "" || [fanout_of $walk] != 1} break
      if {[string match clock_lane_delay_* [$walk getName]] || [string match clock_free_* [$walk getName]]} {
        set candidate $walk
        break
      }
    }
    set bypass "-\t0\t0\t-"
    if {$candidate ne ""} {
      set bypass "[$candidate getName]\t[nominal_delays $candidate]\t[[$candidate getMaster] getName]"
    }
    puts $handle [format "%s\t%d\t%d\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s" $leaf [dict get $registers $leaf] [llength $offsets] \
      [expr {[::tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] [nominal_delays $inst] [[$inst getMaster] getName] $bypass]
  }
  close $handle
  set handle [open $report_dir/hold_cells.tsv w]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
    }
  }
  close $handle

  # Hold buffers in the inputs' fanout up to the first register, and the single-input cell that each input
  # drives first, where a delay at the pin would go.
  set cone {}
  set first_cells [open $report_dir/input_cells_$corner.tsv w]
  puts $first_cells "input\tinstance\tpin\tmaster\tearly_ps\tlate_ps"
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    set first 1
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$first} {
          if {[regexp {^(BUF|HB|INV)} $master]} {
            puts $first_cells "[get_full_name $port]\t[$inst getName]\t[[$iterm getMTerm] getName]\t$master\t[nominal_delays $inst]"
          } else {
            puts $first_cells "[get_full_name $port]\t[$inst getName]\t[[$iterm getMTerm] getName]\t$master\t-\t-"
          }
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $master
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
      set first 0
    }
  }
  close $first_cells
  set handle [open $report_dir/input_hold_cells.tsv w]
  dict for {name master} $cone {
    if {[string match hold* $name] && [string match HB* $master]} { puts $handle "$name\t$master" }
  }
  close $handle
  puts "leaves written to $leaves_file (stage [format %.1f $stage] ps at $corner)"
}

# FIGURES
set all {}
dict for {leaf offsets} $leaves { lappend all {*}$offsets }
puts [summary "$mode $corner[expr {$sdf eq "" ? "" : " with [file tail $sdf]"}]" $all]
puts [format "clk_core mean %.1f ps, stage %.1f ps" $mean $stage]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "setup violators: [sta::endpoint_violation_count max], hold violators: [sta::endpoint_violation_count min]"

# WORST PATHS
# With TOP_CLOCK_PATHS set, the worst setup and hold paths and the violating endpoints grouped by unit.
set path_count [setting TOP_CLOCK_PATHS 0]
if {$path_count > 0} {
  set tag [expr {$sdf eq "" ? "before" : [file rootname [file tail $sdf]]}]
  foreach {side label} {max setup min hold} {
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded -digits 1 \
      > $report_dir/${tag}_$label.rpt
    set groups {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set start [get_full_name [get_property $end startpoint]]
      set unit [join [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $endpoint {[]}] .] 0 1] .]
      set from [join [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $start {[]}] .] 0 1] .]
      dict lappend groups "$from -> $unit" [get_property $end slack]
    }
    set handle [open $report_dir/${tag}_${label}_groups.tsv w]
    puts $handle "from_to\tendpoints\tworst_ps"
    dict for {key slacks} $groups {
      puts $handle [format "%s\t%d\t%.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
    close $handle
  }
}

# INPUT WINDOWS
# With TOP_CLOCK_PATHS set, each input's worst setup and hold slack, to judge delay placed once at the pin.
if {$path_count > 0} {
  set handle [open $report_dir/${tag}_inputs.tsv w]
  puts $handle "input\tsetup_ps\thold_ps"
  foreach port [all_inputs -no_clocks] {
    set slacks {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    }
    puts $handle "[get_full_name $port]\t[join $slacks \t]"
  }
  close $handle
}
