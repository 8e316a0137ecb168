set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
foreach {name value} {clock_min_layer {} route_repair_hold 0 route_repair_tns 100} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$clock_min_layer eq ""} {
  set clock_min_layer $min_layer
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
set_propagated_clock [all_clocks]

# CLOCK WIRES
# Clock nets route at the default width and spacing. With the tree's wide
# rule on every clock net, the router dropped the rule one net at a time and
# ran all its extra iterations again after each, 92 times at the top.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
pin_access
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt

# REPAIR ON ROUTED PARASITICS
# On a congested level the incremental route after repair did not finish
# within 35 minutes, so such a level leaves repair to the ECO stage
# (route_repair). Hold waits for the ECO stage too: on global-route
# parasitics the slice's hold repair printed nothing past its first line in
# 32 minutes (run 50), where on extracted ones it mended 1,369 endpoints in
# minutes (run 47's database).
#
# Two rounds: the incremental route after the first round gives some nets new
# and longer routes, and run 60's first route left 38 pins over the 320 ps
# slew limit (up to 561 ps, 84 um wires from placement buffers) after a
# repair that had left none. A repair_design on that route found 6 of those
# nets and mended them with 9 buffers, so a second round repairs what the
# first round's route broke.
if {$route_repair} {
  set report $::env(FLOW_REPORTS)/global_route_unrepaired.txt
  estimate_parasitics -global_routing
  tee -file $report -quiet {report_worst_slack -max -digits 1}
  tee -file $report -append -quiet {report_tns -digits 1}
  tee -file $report -append -quiet {report_worst_slack -min -digits 1}
  tee -file $report -append -quiet [list puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"]
  foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -repair_tns $route_repair_tns
    if {$route_repair_hold} {
      unset_case_analysis [get_ports {scan_en test_mode}]
      repair_timing -hold -hold_margin $cts_hold_margin
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    global_route -start_incremental
    detailed_placement -max_displacement $place_displacement
    # The first route's overflow stays, and without -allow_congestion the
    # incremental route stops on it (GRT-0116)
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/congestion_repair_$round.rpt
    check_placement -verbose
  }
}
global_connect
check_supply_pins

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing unless
# the rules change
check_antennas -report_file $::env(FLOW_REPORTS)/antenna_global_route.txt

# REPORTS
set report $::env(FLOW_REPORTS)/global_route.txt
estimate_parasitics -global_routing
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet [list puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"]
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
write_guides [file rootname $::env(FLOW_OUT)].guide
write_db $::env(FLOW_OUT)
