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

# Delay changes of a planned clock ECO, as SDF increments on the tree's cells, before the budgets find their mean.
set sdf [setting TOP_CLOCK_SDF ""]
if {$sdf ne ""} {
  read_sdf $sdf
  append parasitics ", with $sdf"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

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

# ARRIVAL
# Arrival of the rising edge midway between early and late, as the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e20 || $late > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}
