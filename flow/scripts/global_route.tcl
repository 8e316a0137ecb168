source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
# The same share of tracks is kept free as in the route stage, so that this
# measure of the placement reads as the final route will
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment

# GLOBAL ROUTE
# The router is allowed overflow so that a congested strip still gives its
# report instead of stopping the run. Each extra iteration on the top took
# two to three minutes, so five of them are run.
set report $::env(FLOW_REPORTS)/global_route.txt
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
write_db $::env(FLOW_OUT)
