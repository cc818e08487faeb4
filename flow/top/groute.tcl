source flow/top/libraries.tcl
read_db build/top/place.odb
read_sdc constraints/capbuf/func.sdc
source $platform/setRC.tcl

# LAYERS
# Signals route on M2 to M7, clocks from M4 up. The detailed router needs most of M2 and half of M3 for pin
# access, so global routing leaves them that share and takes the upper layers nearly whole.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# GLOBAL ROUTE
# The attempt is for congestion, so it reports where overflow stays. With two rounds of rerouting the
# router left the write bus routed across the banks' interiors, where no track is free.
file mkdir build/top/reports
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file build/top/reports/groute_congestion.rpt -verbose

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
