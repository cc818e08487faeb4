source [file join [file dirname [info script]] clock_tree.tcl]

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

# SLEW AT EVERY TREE PIN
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
