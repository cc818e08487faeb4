# LANE CHAIN GUIDES
# The global router's layer assignment weighs vias and capacity, not resistance, and on the seventh pass
# it left about a third of the lane chains' east-west length on M2 (46 ohm/um): 466 mm of the link nets'
# guide runs, against 556 mm on M4 and 446 mm on M6. A hop with 100 um of M2 took 203 ps routed, one
# mostly on M6 120 ps. Neither -resistance_aware (unfinished after 70 minutes), a further M2 cut in sparse
# tiles, the clock layer range nor an incremental route with the signal layers set to M4 to M7 moved them.
#
# The ECO round's detailed route (eco_route.tcl) rewrites the saved guides of the chain nets with it on request
# (TOP_ECO_CHAIN_GUIDES=1; its first pass then met ten times the violations of the route stage's): every
# M2 run longer than min_run gcells becomes a run on M4 (even bits) or M6 (odd bits) over the same gcells,
# and every such M3 run (north-south, 36 ohm/um; a hop of the seventh pass had 50 um of it) one on M5, each
# with a stack of via guides from the old layer up to the new one in its first and last gcell, so the run's
# ends still meet the pin and other guides that the router gave them. Global-route estimates read the
# router's own routes, not the saved guides, so the change shows only in the detailed route and its
# extraction.

namespace eval chain_guides {
  variable min_run 8            ;# gcells; shorter M2 runs stay
}

# The chain nets: the link outputs, the lane outputs of the two end banks, and the nets of the buffers
# that repair put on them.
proc chain_guides::nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[string match "*u_link.gen_bit*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} { dict set found [$net getName] $net }
    } elseif {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[(0|7)\\?\]} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [string match "lane*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          dict set found [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  set pending [dict values $found]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
        dict set found [$out getName] $out
        lappend pending $out
      }
    }
  }
  return [dict values $found]
}

# Rewrites the guides; returns {nets runs length_um} of what moved.
proc chain_guides::run {} {
  variable min_run
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {M2 M3 M4 M5 M6} { set layer($name) [$tech findLayer $name] }
  set moved_nets 0
  set runs 0
  set length 0
  foreach net [nets] {
    # Even and odd bits alternate between M4 and M6; a name without a bit index takes M4.
    set bit 0
    regexp {\[(\d+)\]$} [string map {\\ ""} [$net getName]] -> bit
    set target [expr {$bit % 2 ? "M6" : "M4"}]
    set moved 0
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ni {M2 M3} || [[$guide getViaLayer] getName] ne $name} continue
      set box [$guide getBox]
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      if {$name eq "M2"} {
        set gcell [$box dy]
        set run [$box dx]
        set to_layer $target
        set stack [expr {$target eq "M4" ? {M2 M3} : {M2 M3 M4 M5}}]
        set ends [list [list $x1 $y1 [expr {$x1 + $gcell}] $y2] [list [expr {$x2 - $gcell}] $y1 $x2 $y2]]
      } else {
        set gcell [$box dx]
        set run [$box dy]
        set to_layer M5
        set stack {M3 M4}
        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $gcell}]] [list $x1 [expr {$y2 - $gcell}] $x2 $y2]]
      }
      if {$gcell <= 0 || $run < $min_run * $gcell} continue
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer($to_layer) $layer($to_layer) [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      foreach end $ends {
        for {set k 0} {$k < [llength $stack]} {incr k} {
          set from [lindex $stack $k]
          set to [expr {$k + 1 < [llength $stack] ? [lindex $stack [expr {$k + 1}]] : $to_layer}]
          odb::dbGuide_create $net $layer($from) $layer($to) [odb::new_Rect {*}$end] $congested
        }
      }
      incr runs
      set length [expr {$length + double($run) / $dbu}]
      set moved 1
    }
    incr moved_nets $moved
  }
  return [list $moved_nets $runs $length]
}
