# Setup slack of the grant loop and of every path into the readers' beat, next-beat and eligibility
# registers at SS on a placed top level, against the B0 reserve. Input: CHECK_DB, and TOP_BANK_LIB for the
# bank's slow view.
set reserve 150.0
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/top/libraries.tcl
read_db $::env(CHECK_DB)
read_sdc constraints/capbuf/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# REGISTER GROUPS
# Registers are told apart by their instance names, which keep the RTL hierarchy with dots.
proc registers_matching {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} { lappend cells $cell }
  }
  return $cells
}

proc data_pins_matching {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $pin]]]} { lappend pins $pin }
  }
  return $pins
}

set reader_pattern {^u_read_cluster\.g_reader\[\d\]\.u_sequencer\.}
set readers [registers_matching $reader_pattern]
set scoreboard [registers_matching {^u_read_cluster\.u_scoreboard\.}]
set allocator [registers_matching {^u_read_cluster\.u_allocator\.}]
# The slots' judgement bound, where B0's committed rule lands. Synthesis names some copies of it after the
# nets that they drive.
set bound_pattern {^u_read_cluster\.u_scoreboard\.(g_slot\[\d+\]\.(g_bound_copy\[\d\]\.)?(bound_)?(row|bank)_q|judge_(row|bank)_next|g_judge\[\d+\]\.(row|bank)_next)}
set every [all_registers -cells]
set reader_pins [data_pins_matching $reader_pattern]

set groups [list \
  "reader to reader"               $readers    $reader_pins \
  "scoreboard view into readers"   $scoreboard $reader_pins \
  "allocator into readers"         $allocator  $reader_pins \
  "committed bound (B0)"           $every      [data_pins_matching $bound_pattern]]

# WORST PATH OF EACH GROUP
set failures 0
set summary {}
foreach {name from to} $groups {
  puts "\n== $name: [llength $from] start registers, [llength $to] end pins"
  if {[llength $from] == 0 || [llength $to] == 0} {
    lappend summary [format "%-30s no register matches" $name]
    incr failures
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend summary [format "%-30s no path" $name]
    incr failures
    continue
  }
  # The path objects do not outlive the next search, so they are read before the report.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1
  set verdict [expr {$slack < $reserve ? "FAIL" : "pass"}]
  if {$slack < $reserve} { incr failures }
  lappend summary [format "%-30s %8.1f ps  %s  %s -> %s" $name $slack $verdict $start $end]
}

puts "\nGRANT RESERVE at SS, placement parasitics, reserve [format %.0f $reserve] ps"
foreach line $summary { puts $line }
report_worst_slack -max -digits 1
report_tns -digits 1
if {$failures > 0} {
  puts "GRANT RESERVE FAIL: $failures of [expr {[llength $groups] / 3}] groups"
  exit 1
}
puts "GRANT RESERVE PASS"
