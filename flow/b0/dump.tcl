set base_db [expr {[info exists ::env(B0_BASE_DB)] ? $::env(B0_BASE_DB) : "build/top/final.odb"}]
read_db $base_db
set block [ord::get_db_block]

# CONNECTIVITY OF THE BASE
set connectivity build/b0/base.txt
set stream [open $connectivity w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set group [$inst getGroup]
  puts $stream [join [list I [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
    [$inst getPlacementStatus] [expr {$group eq "NULL" ? "-" : [$group getName]}] [$inst isDoNotTouch]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $stream [join [list P [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  puts $stream [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $stream

