proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# RUN
# CHECK_LEVEL is bank or top. The layout is CHECK_DB (an .odb), or CHECK_DEF with the LEF files in CHECK_LEF.
set level [setting CHECK_LEVEL top]
if {$level ni {bank top}} {
  puts "FAIL unknown level $level"
  exit 1
}
if {[info exists ::env(CHECK_DEF)]} {
  set inputs [list $::env(CHECK_DEF) {*}$::env(CHECK_LEF)]
} else {
  set inputs [list [setting CHECK_DB [dict get {bank build/bank/6_final.odb top build/top/final.odb} $level]]]
}
if {$level eq "bank"} {
  set start_db [setting CHECK_START_DB build/bank/2_2_scan_swap.odb]
  lappend inputs $start_db
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEF) { read_lef $lef }
  read_def $::env(CHECK_DEF)
} else {
  read_db [lindex $inputs 0]
}
set block [ord::get_db_block]
puts "[$block getName] from [lindex $inputs 0]"

# CELLS
# Fill is left out of every count; taps are cells.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# SLVT SHARE
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict [expr {$cells > 0 && $share <= 25.0}] [format "SLVT share: %d of %d cells (%.1f%%, at most 25%%)" $slvt $cells $share]

# BANK UTILIZATION
# The core was sized to 52% with the cells after the scan swap and the macros, so that figure is taken again
# over the final core, beside the final one.
if {$level eq "bank"} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $start_db
  set start_area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }
  set start_utilization [expr {100.0 * $start_area / $core_area}]
  verdict [expr {abs($start_utilization - 52.0) <= 1.0}] \
    [format "bank utilization: %.1f%% at start over the final core (52%% within 1), %.1f%% final (%.0f um2 of cells and %.0f um2 of macros over %.0f um2)" \
      $start_utilization $utilization $cell_area $macro_area $core_area]
}

if {$level eq "top"} {
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]

  # CHANNELS
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "capbuf_bank"} { lappend banks [box_of [$inst getBBox]] }
  }
  set banks [lsort -integer -index 0 $banks]
  set keep_out [lmap value [list [expr {0.4 * $width - 15}] [expr {0.5 * $height - 15}] [expr {0.4 * $width + 15}] [expr {0.5 * $height + 15}]] {
    ord::microns_to_dbu $value
  }]
  lassign $keep_out kx1 ky1 kx2 ky2
  set gaps {}
  set nearest 1e9
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    lappend gaps [um [expr {[lindex $east 0] - [lindex $west 2]}]]
    set dx [expr {max(0, max($kx1 - [lindex $east 0], [lindex $west 2] - $kx2))}]
    set dy [expr {max(0, max($ky1 - max([lindex $west 3], [lindex $east 3]), min([lindex $west 1], [lindex $east 1]) - $ky2))}]
    set nearest [expr {min($nearest, [um [expr {round(hypot($dx, $dy))}]])}]
  }
  if {[llength $banks] != 8} {
    verdict 0 "channels: [llength $banks] banks placed, 8 expected"
  } else {
    set narrowest [tcl::mathfunc::min {*}$gaps]
    set widest [tcl::mathfunc::max {*}$gaps]
    # The banks stand on the M5 track grid, so a channel may be a few tenths off its 10 um.
    verdict [expr {$narrowest >= 9.5 && $widest <= 10.5 && $nearest >= 20.0}] \
      [format "channels: 7 between the banks, %.2f to %.2f um (10 um, at most 12), the nearest %.1f um from the keep-out" \
        $narrowest $widest $nearest]
  }

  # KEEP-OUT: CELLS
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keep_out]} { lappend inside [$inst getName] }
  }
  verdict [expr {![llength $inside]}] [string trim [format "keep-out %.1f to %.1f um by %.1f to %.1f um: %d cells in it %s" \
    [um $kx1] [um $kx2] [um $ky1] [um $ky2] [llength $inside] [lrange $inside 0 4]]]

  # KEEP-OUT: ROUTING BELOW M5
  # Signal wiring, vias by their lower layer, and supply metal.
  set m5 [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  set crossing {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
          if {[$layer getRoutingLevel] < $m5 && [overlaps [box_of $shape] $keep_out]} {
            dict set crossing [$net getName] [$layer getName]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
          set layer [[$shape getTechVia] getBottomLayer]
        } else {
          set layer [[$shape getBlockVia] getBottomLayer]
        }
        if {[$layer getRoutingLevel] < $m5 && [overlaps [box_of $shape] $keep_out]} {
          dict set crossing [$net getName] [$layer getName]
        }
      }
    }
  }
  verdict [expr {![dict size $crossing]}] \
    [string trim "keep-out: [dict size $crossing] nets with metal below M5 over it [lrange $crossing 0 9]"]

  # DIE AREA AND UTILIZATION
  set ratio [expr {$width / $height}]
  verdict [expr {$ratio >= 2.8 && $ratio <= 3.2}] \
    [format "die: %.1f x %.1f um, %.0f um2, %.2f:1 (about 3:1, 2.8 at least), utilization %.1f%% (%.0f um2 of cells and %.0f um2 of banks over a core of %.0f um2)" \
      $width $height [expr {$width * $height}] $ratio $utilization $cell_area $macro_area $core_area]
}

if {$failures > 0} {
  puts "final layout check: $failures failures"
  exit 1
}
puts "final layout check: pass"
