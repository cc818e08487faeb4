proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "TOP CLOCK FAIL: $message"
  exit 1
}

# RUN
# One mode at one corner a session, since a second read_sdc adds to the first instead of replacing it.
# TOP_CLOCK_SPEF set to "placement" estimates the wires from placement, for a database before routing.
set mode [setting TOP_CLOCK_MODE func]
set corner [setting TOP_CLOCK_CORNER SS]
set database [setting TOP_CLOCK_DB build/top/final.odb]
set spef [setting TOP_CLOCK_SPEF build/top/final.spef]
set bank_views [setting TOP_CLOCK_BANK_VIEWS build/bank/views]
set report_dir [setting TOP_CLOCK_DIR build/checks/top_clock]
set platform $::env(FLOW_HOME)/platforms/asap7
set bank_lib $bank_views/capbuf_bank_[string tolower $corner].lib
set sdc constraints/capbuf/$mode.sdc
set inputs [list $database $bank_lib $sdc]
if {$spef ne "placement"} {
  lappend inputs $spef
}
if {$mode ni {func capture shift}} { fail "unknown mode $mode" }
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
foreach file $inputs {
  if {![file readable $file]} { fail "$mode $corner: $file is missing" }
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner
file delete $prefix.summary

# DATABASE AND LIBERTY
# Only the flavours that the database holds, found by their cell names.
read_db $database
set block [ord::get_db_block]
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix]} {
    dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
  }
}
suppress_message STA 1212
foreach vt [dict keys $flavours] {
  dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }

  # The clock gate's falling arc holds the condition (ENA) + (!ENA * SE). With scan_en held at 1 the
  # timer drops that arc, and every gated flop loses its clock in shift mode. A second arc covers the
  # opposite condition, so a copy without this one times the same edges.
  set kit_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set copy [file dirname $report_dir]/liberty/[file tail $kit_file]
  file mkdir [file dirname $copy]
  set handle [open $kit_file]
  set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] [read $handle]]
  close $handle
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
read_liberty $bank_lib

# PARASITICS AND CONSTRAINTS
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clock-path slew limit of each clock as the timer holds it.
set written $prefix.sdc
write_sdc -no_timestamp $written
set limits {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks { dict set limits $clock $value }
  }
}
close $handle
file delete $written

# TREE BY CONNECTIVITY
# From each clock port through buffers, inverters and clock gates. Sinks are flop clock pins and the banks'
# clock pins; the dummy loads of the tree drive nothing and are tree pins only.
set tree {}
set sinks {}
foreach clock {clk_core clk_fabric} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set tree $name $clock
      if {![$iterm isInputSignal]} continue
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        dict set sinks $name $clock
      } else {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# PORT REGISTERS
# The registers that the top's inputs reach and those that drive its outputs, on the paths that the port
# budgets time. Bounds that ignore the clock (the functional reset, the crossings) are left out.
proc register_of {pin} {
  if {$pin in {"" NULL} || [$pin is_top_level_port]} { return "" }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst in {"" NULL}} { return "" }
  set name [$inst getName]
  expr {[dict exists $::sink_of $name] ? [dict get $::sink_of $name] : ""}
}

set sink_of {}
dict for {name clock} $sinks {
  dict set sink_of [file dirname $name] $name
}
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || [$end is_unconstrained]} continue
  set register [register_of [get_property $end endpoint]]
  if {$register ne ""} { dict set port_registers $register 1 }
}
foreach end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  if {[$end is_path_delay] || [$end is_unconstrained]} continue
  set register [register_of [get_property $end startpoint]]
  if {$register ne ""} { dict set port_registers $register 1 }
}

# ARRIVAL AND SLEW AT EVERY TREE PIN
# Arrival of the rising edge midway between early and late, as the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e20 || $late > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set failures {}
set over 0
set worst_slew 0.0
set worst_slew_pin ""
set details [open $prefix.pins.tsv w]
puts $details "pin\tclock\tkind\tarrival_ps\tslew_ps\tlimit_ps"
dict for {name clock} $tree {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
  set kind tree
  if {[dict exists $sinks $name]} {
    set kind [expr {[[[$block findInst [file dirname $name]] getMaster] isBlock] ? "bank" : "flop"}]
    if {[dict exists $port_registers $name]} { set kind port_register }
  }
  set latency [arrival $pin]
  if {$latency ne ""} { set latency [format %.1f $latency] }
  puts $details [format "%s\t%s\t%s\t%s\t%.1f\t%s" $name $clock $kind $latency $slew $limit]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 20} { puts [format "over the clock slew limit in %s at %s: %s %.1f ps, limit %s ps" $mode $corner $name $slew $limit] }
  }
}
close $details

set lines {}
lappend lines [format "%s %s: %d tree pins, worst slew %.1f ps at %s, %d over the clock slew limit, parasitics %s" \
  $mode $corner [dict size $tree] $worst_slew $worst_slew_pin $over $parasitics]
foreach clock {clk_core clk_fabric} {
  if {![dict exists $limits $clock]} {
    lappend failures "$sdc sets no clock-path slew limit on $clock"
  } else {
    lappend lines "  $clock slew limit [dict get $limits $clock] ps"
  }
}
if {$over > 0} { lappend failures "$over clock tree pins over the slew limit" }

# PORT REGISTERS AGAINST THE MEAN
# The mean is the one that the port budgets count from: every register of the clock, banks left out.
set allowed 30.0
foreach clock {clk_core clk_fabric} {
  set mean [mean_clock_arrival $clock]
  set latencies {}
  set unclocked 0
  set outside 0
  set furthest 0.0
  set furthest_pin ""
  dict for {name sink_clock} $sinks {
    if {$sink_clock ne $clock || ![dict exists $port_registers $name]} continue
    set latency [arrival [get_pins $name]]
    if {$latency eq ""} {
      incr unclocked
      continue
    }
    lappend latencies $latency
    set offset [expr {$latency - $mean}]
    if {abs($offset) > abs($furthest)} {
      set furthest $offset
      set furthest_pin $name
    }
    if {abs($offset) > $allowed} { incr outside }
  }
  if {![llength $latencies]} {
    lappend failures "no port register of $clock has a clock arrival"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  lappend lines [format "  %s port registers: %d, arrival %.1f to %.1f ps, skew %.1f ps, mean of all registers %.1f ps, furthest %+.1f ps at %s, %d beyond %.0f ps" \
    $clock [llength $latencies] $earliest $latest [expr {$latest - $earliest}] $mean $furthest $furthest_pin $outside $allowed]
  if {$unclocked > 0} { lappend failures "$unclocked port registers of $clock have no clock arrival" }
  if {$outside > 0} { lappend failures "$outside port registers of $clock lie beyond $allowed ps of the mean" }
}

# BANK CLOCK PINS
# A bank's registers see the clock at its pin plus the insertion of its own tree, which its view gives as
# the earliest and latest clock tree path.
set handle [open $bank_lib]
set view [read $handle]
close $handle
set insertion {}
foreach side {min max} {
  set pattern [string map [list SIDE $side] {pin\("clk_core"\).*?timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
  if {![regexp $pattern $view -> value]} {
    fail "$mode $corner: $bank_lib gives no ${side}_clock_tree_path for clk_core"
  }
  dict set insertion $side $value
}
set core_mean [mean_clock_arrival clk_core]
set bank_arrivals {}
dict for {name clock} $sinks {
  if {![string match */clk_core $name] || ![[[$block findInst [file dirname $name]] getMaster] isBlock]} continue
  set latency [arrival [get_pins $name]]
  if {$latency eq ""} {
    lappend failures "$name has no clock arrival"
    continue
  }
  lappend bank_arrivals $latency
  lappend lines [format "  %s %.1f ps, its registers %.1f to %.1f ps (%+.1f to %+.1f ps from the mean)" $name $latency \
    [expr {$latency + [dict get $insertion min]}] [expr {$latency + [dict get $insertion max]}] \
    [expr {$latency + [dict get $insertion min] - $core_mean}] [expr {$latency + [dict get $insertion max] - $core_mean}]]
}
if {[llength $bank_arrivals] != 8} {
  lappend failures "[llength $bank_arrivals] bank clock pins on the clk_core tree, 8 expected"
} else {
  lappend lines [format "  bank clock pins: skew %.1f ps, view insertion %.1f to %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}] \
    [dict get $insertion min] [dict get $insertion max]]
}

# VERDICT
if {[llength $failures]} {
  lappend lines "TOP CLOCK FAIL: $mode $corner: [join $failures {; }]"
} else {
  lappend lines "$mode $corner: pass"
}
set handle [open $prefix.summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
