proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# RUN
# One mode at one corner a session, since a second read_sdc adds to the first instead of replacing it.
# The level is capbuf (the top with its eight banks) or capbuf_bank (the bank alone, against its own sign-off).
set level [setting FLAT_TIMING_LEVEL capbuf]
set mode [setting FLAT_TIMING_MODE func]
set corner [setting FLAT_TIMING_CORNER SS]
set report_dir [setting FLAT_TIMING_DIR build/checks/flat_timing]/$level
set bank_netlist [setting FLAT_TIMING_BANK_NETLIST build/bank/6_final.v]
set bank_spef [setting FLAT_TIMING_BANK_SPEF build/bank/6_final.spef]
set bank_signoff [setting FLAT_TIMING_BANK_SIGNOFF build/signoff/capbuf_bank/report.json]
set top_netlist [setting FLAT_TIMING_TOP_NETLIST build/top/final.v]
set top_spef [setting FLAT_TIMING_TOP_SPEF build/top/final.spef]
set platform $::env(FLOW_HOME)/platforms/asap7
if {$level eq "capbuf"} {
  set netlists [list $bank_netlist $top_netlist]
  set inputs [list $bank_netlist $bank_spef $top_netlist $top_spef $bank_signoff]
} elseif {$level eq "capbuf_bank"} {
  set netlists [list $bank_netlist]
  set inputs [list $bank_netlist $bank_spef $bank_signoff]
} else {
  fail "unknown level $level"
}
if {$mode ni {func capture shift}} { fail "unknown mode $mode" }
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }
set sdc constraints/$level/$mode.sdc
lappend inputs $sdc
foreach file $inputs {
  if {![file readable $file]} { fail "$mode $corner: $file is missing" }
}
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner
file delete $prefix.summary

# LIBERTY
# Only the flavours that the netlists hold, found by their cell names.
set flavours {}
foreach {suffix vt} {R RVT L LVT SL SLVT} {
  foreach netlist $netlists {
    if {![catch {exec grep -q -m 1 -E "_ASAP7_75t_${suffix}\[ (\]" $netlist}]} {
      lappend flavours $vt
      break
    }
  }
}
suppress_msg 1212
foreach vt $flavours {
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
# The SRAM has a typical view only, so every corner reads it.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS AND PARASITICS
# The bank's netlist defines capbuf_bank, which the top instantiates eight times; each copy reads the
# bank's own parasitics under its instance name.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level
set banks {}
if {$level eq "capbuf"} {
  foreach cell [get_cells -filter "ref_name == capbuf_bank" *] {
    lappend banks [get_full_name $cell]
  }
  set banks [lsort $banks]
  if {[llength $banks] != 8} { fail "$mode $corner: [llength $banks] capbuf_bank instances in $top_netlist, 8 expected" }
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} else {
  read_spef $bank_spef
}

# Every driver with a load must be annotated. Dummy loads of the clock tree drive nothing.
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set unannotated 0
set handle [open $prefix.annotation.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
close $handle

# CONSTRAINTS
# FLAT_TIMING_PERIOD_SCALE scales every clock period, so that a short period shows the check failing.
set period_scale [setting FLAT_TIMING_PERIOD_SCALE 1.0]
if {$period_scale != 1.0} {
  rename ::sta::create_clock ::sta::create_clock_as_written
  proc ::sta::create_clock {args} {
    set at [expr {[lsearch -exact $args -period] + 1}]
    lset args $at [expr {[lindex $args $at] * $::period_scale}]
    ::sta::create_clock_as_written {*}$args
  }
  rename ::create_clock {}
  proc ::create_clock {args} { ::sta::create_clock {*}$args }
}
# Without a database the timer cannot tell a macro from a register, so the mean clock arrival that the port
# budgets count from takes in the SRAMs' clock pins. The register nearest that mean, which the budgets refer
# to, can then differ from the one that the sign-off picks, by a fraction of a ps on the bank alone.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The top's constraints see the banks as views, whose SRAM arcs are already derated, so the SRAM's
# typical-only arcs get their 10% here, as in the bank's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# WHOLE DESIGN
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
set unconstrained 0
set handle [open $prefix.unconstrained.rpt]
regexp {There are (\d+) unconstrained endpoints} [read $handle] -> unconstrained
close $handle

set lines {}
lappend lines [format "%s %s: setup %.1f ps (tns %.1f ps), hold %.1f ps, %d unconstrained endpoints, %d unannotated drivers" \
  $mode $corner $setup $tns $hold $unconstrained $unannotated]

# ACROSS THE BANK BOUNDARY AND INSIDE EACH BANK
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

proc describe {result} {
  if {![llength $result]} { return "no path" }
  lassign $result slack from to
  format "%.1f ps, %s to %s" $slack $from $to
}

# The bank's own sign-off figure at this mode and corner, in ps.
set handle [open $bank_signoff]
set signoff_report [read $handle]
close $handle
proc own {check} {
  global mode corner signoff_report bank_signoff
  if {![regexp "\"${check}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $signoff_report -> value]} {
    fail "$mode $corner: $bank_signoff has no ${check}_slack_${mode}_${corner}_ns"
  }
  expr {1e3 * $value}
}

set inside_slack {}
if {$level eq "capbuf"} {
  set boundary [get_pins [lmap bank $banks {string cat $bank /*}]]
  foreach side {max min} check {setup hold} {
    lappend lines "  across the bank boundary, $check: [describe [worst $side -through $boundary]]"
    report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $prefix.boundary_$check.rpt
  }

  foreach side {max min} check {setup hold} {
    set worst_bank {}
    foreach bank $banks {
      set cells [get_cells $bank/*]
      set result [worst $side -from $cells -to $cells]
      if {[llength $result] && (![llength $worst_bank] || [lindex $result 0] < [lindex $worst_bank 1])} {
        set worst_bank [list $bank {*}$result]
      }
    }
    if {![llength $worst_bank]} { fail "$mode $corner: no $check path inside a bank" }
    set cells [get_cells [lindex $worst_bank 0]/*]
    report_checks -path_delay $side -from $cells -to $cells -fields {slew cap fanout} -digits 1 > $prefix.bank_$check.rpt
    dict set inside_slack $check [lindex $worst_bank 1]
    lappend lines "  inside a bank, $check: [describe [lrange $worst_bank 1 end]]"
  }

  # The bank's own figures include its port paths, which flat timing counts across the boundary.
  foreach check {setup hold} {
    set flat [dict get $inside_slack $check]
    lappend lines [format "  %s inside a bank %.1f ps flat, %.1f ps in the bank's own sign-off (%+.1f ps)" \
      $check $flat [own $check] [expr {$flat - [own $check]}]]
  }
} else {
  foreach check {setup hold} figure [list $setup $hold] {
    lappend lines [format "  %s %.1f ps here, %.1f ps in the bank's own sign-off (%+.1f ps)" \
      $check $figure [own $check] [expr {$figure - [own $check]}]]
  }
}

# VERDICT
set failures {}
if {$setup < 0} { lappend failures [format "setup %.1f ps" $setup] }
if {$hold < 0} { lappend failures [format "hold %.1f ps" $hold] }
if {$unconstrained > 0} { lappend failures "$unconstrained unconstrained endpoints" }
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics" }
if {[llength $failures]} {
  lappend lines "FLAT TIMING FAIL: $mode $corner: [join $failures {, }]"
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
