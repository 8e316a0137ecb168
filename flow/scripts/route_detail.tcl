set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -or_seed 42 -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/antenna_route.txt

# REPORTS
set report $::env(FLOW_REPORTS)/route.txt
set violations [detailed_route_num_drvs]
set stream [open $report w]
puts $stream "router violations: $violations"
puts $stream "all nets routed: [design_is_routed]"
close $stream
write_db $::env(FLOW_OUT)
