set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
if {![info exists clock_min_layer]} {
  set clock_min_layer $min_layer
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
set_propagated_clock [all_clocks]

# PATCH
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
source [file dirname [info script]]/write_unseen_patch.tcl
set patch [patch_write_unseen]
set cells [dict get $patch cells]

# PLACEMENT
# Each new cell starts at the middle of the registers and gates it joins, and
# only the new cells move in legalisation
set x 0
set y 0
set count 0
foreach net [dict get $patch registers] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
foreach inst $cells {
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $place_displacement
dict for {name status} $before {
  set inst [$block findInst $name]
  if {$status eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $cells {
  set box [$inst getBBox]
  puts [format "eco: %s at %.3f %.3f um" [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ROUTING
# Every signal net loses its wires and is routed again from its guides, as in
# the ECO stage. With only the nine nets of the patch unrouted, the router
# stopped in its first iteration on a pin without access point (DRT-1231, the
# SE pin of u_merge.g_slice[3].broadcast_data[182] on an untouched scan
# enable net), from the ECO stage's database and from the swap stage's.
set touched [dict get $patch nets]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/congestion_write_unseen.rpt
global_connect
check_supply_pins
detailed_route -output_drc $::env(FLOW_REPORTS)/write_unseen_drc.rpt \
  -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1
set violations [detailed_route_num_drvs]

# REPORTS
set stream [open $::env(FLOW_REPORTS)/write_unseen.txt w]
puts $stream "cells added: [llength $cells] ([join [lmap inst $cells {$inst getName}] {, }])"
puts $stream "decode loads moved: [llength [dict get $patch loads]]"
puts $stream "nets touched: [llength $touched] (every signal net rerouted)"
puts $stream "router violations: $violations"
puts $stream "all nets routed: [design_is_routed]"
close $stream
if {$violations > 0} {
  error "eco: $violations router violations"
}
write_db $::env(FLOW_OUT)
