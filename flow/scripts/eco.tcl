set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
# A level may keep its clock nets on the upper layers (clock_min_layer)
if {![info exists clock_min_layer]} {
  set clock_min_layer $min_layer
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
set_propagated_clock [all_clocks]

# A level whose detailed route has not converged passes its routed database
# on unchanged (eco_repair 0), since the router would spend the ECO's time on
# the old violations
if {!$eco_repair} {
  write_db $::env(FLOW_OUT)
  exit
}

# PARASITICS
# Extracted once, written, and read back for each corner. With only
# extract_parasitics the fast corner was timed on other parasitics, and the
# hold repair mended -111.2 ps to +15.0 ps where sign-off then read -32.4 ps
# (run 61).
set spef [file rootname $::env(FLOW_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read: read it again on the extracted clock wires,
# or the input ports keep the arrival of the database before routing (run
# 61's port register was clocked 52 ps before that reference)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance

# REPAIR
# Each cell's master and place are kept, so that the changed cells and their
# nets can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance

# LEGALISATION
# Unchanged cells are locked, so only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $place_displacement
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# Every signal net loses its wires and is routed again from the new guides.
# With the clock nets' wires kept, the incremental route gave them no guides,
# and the router's first iteration ended with 187,072 violations and a
# connectivity error on a kept clock net (run 63).
# With only the nets of new, resized or moved cells unrouted (1,696 of 55,459
# after 849 hold buffers), the router's first iteration on run 50's database
# passed 1.4 million violations at 30% of the die and 3.8 million at the end,
# with 11,345 connectivity breaks on nets it had been given routed, and then
# crashed; no net's pins had changed besides those. With every wire gone the
# first iteration runs as on a fresh route (runs/slice-eco.rst).
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && ![dict exists $changed $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set touched [dict size $nets]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] cells changed, $touched nets touched, every signal net rerouted"
# The first route's overflow stays, and without -allow_congestion the
# incremental route stops on it (GRT-0116)
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/congestion_eco.rpt
global_connect
check_supply_pins
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
  -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1

# REPORTS
set report $::env(FLOW_REPORTS)/eco.txt
set stream [open $report w]
puts $stream "cells changed: [dict size $changed]"
puts $stream "nets touched: $touched (every signal net rerouted)"
puts $stream "router violations: [detailed_route_num_drvs]"
close $stream
write_db $::env(FLOW_OUT)
