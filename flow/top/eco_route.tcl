# ECO ROUND, DETAILED ROUTE
# From the round's database after its incremental global route (flow/top/eco.tcl). Every signal net is
# routed again from its guides: four rounds on the seventh pass that kept the unchanged nets' wires and
# routed only the changed ones stopped three minutes into the router's first pass with DRT-1231 (no access
# point) at the scan enable pin of a flop that the round had not touched, although pin_access gave that
# pin an access point in the same database (runs/top_a0_pass7.rst). Such a partial route also ran the
# router's first pass over the whole die (its track assignment held 1.17 million wires against 1.16
# million in the route stage), so it saved little.
set build [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/top"}]
if {[info exists ::env(TOP_THREADS)]} {
  set_thread_count $::env(TOP_THREADS)
}
# The first round routes eco_global.odb into eco.odb, the closure round closure_global.odb into closure.odb.
set route_from [expr {[info exists ::env(TOP_ECO_ROUTE_FROM)] ? $::env(TOP_ECO_ROUTE_FROM) : "eco_global"}]
set route_to [expr {[info exists ::env(TOP_ECO_ROUTE_TO)] ? $::env(TOP_ECO_ROUTE_TO) : "eco"}]
read_db $build/$route_from.odb
set block [ord::get_db_block]
source flow/top/routing_layers.tcl
file mkdir $build/reports

set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco route: wires taken off $wires nets"

# LANE CHAIN GUIDES
# TOP_ECO_CHAIN_GUIDES=1 moves the lane chains' long M2 and M3 guide runs to M4, M6 and M5
# (flow/top/chain_guides.tcl). On the seventh pass's round the router's first pass then stood at 24,849
# violations at 10%, against 2,439 in the route stage, so the round keeps the global router's layers.
set chain [expr {[info exists ::env(TOP_ECO_CHAIN_GUIDES)] ? $::env(TOP_ECO_CHAIN_GUIDES) : 0}]
if {$chain} {
  source flow/top/chain_guides.tcl
  lassign [chain_guides::run] moved_nets runs length
  puts [format "eco route: chain guides moved %d runs of %d nets, %.0f um" $runs $moved_nets $length]
}

set iterations [expr {[info exists ::env(TOP_DROUTE_ITERATIONS)] ? [list -droute_end_iter $::env(TOP_DROUTE_ITERATIONS)] : {}}]
detailed_route -output_drc $build/reports/${route_to}_drc.rpt -verbose 1 {*}$iterations
check_antennas -report_file $build/reports/${route_to}_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $build/$route_to.odb
