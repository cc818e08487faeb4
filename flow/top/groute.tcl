source flow/top/libraries.tcl
read_db build/top/place.odb
read_sdc constraints/capbuf/func.sdc
source $platform/setRC.tcl

source flow/top/routing_layers.tcl

# GLOBAL ROUTE
# The attempt is for congestion, so it reports where overflow stays. With two rounds of rerouting the
# router left the write bus routed across the banks' interiors, where no track is free.
file mkdir build/top/reports
set rounds [expr {[info exists ::env(TOP_GROUTE_ITERATIONS)] ? $::env(TOP_GROUTE_ITERATIONS) : 5}]
global_route -allow_congestion -congestion_iterations $rounds -congestion_report_file build/top/reports/groute_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > build/top/reports/groute_summary.txt
report_tns >> build/top/reports/groute_summary.txt
report_worst_slack -min >> build/top/reports/groute_summary.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > build/top/reports/groute_setup_paths.txt
source flow/top/violations.tcl
report_violations build/top/reports/groute_violations.txt

write_db build/top/groute.odb
write_def build/top/groute.def
