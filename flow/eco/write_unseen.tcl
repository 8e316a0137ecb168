set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
if {![info exists clock_min_layer]} {
  set clock_min_layer $min_layer
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_layer_adjustment
set_propagated_clock [all_clocks]

# REGISTER OUTPUTS
# Every scan flop has only QN, so the patch works on inverted outputs
proc register_qn {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/QN drives no net"
  }
  return $net
}

set address_qn [register_qn {u_apb_regs.paddr_q\[8\]$_DFF_P_}]
set select_qn [register_qn {u_apb_regs.psel_q$_SDFF_PN0_}]
set enable_qn [register_qn {u_apb_regs.penable_q$_SDFF_PN0_}]
set write_qn [register_qn {u_apb_regs.pwrite_q$_DFF_P_}]
set ready_qn [register_qn {u_apb_regs.apb_pready$_SDFF_PN0_}]
set ready_last_qn [register_qn {u_apb_regs.pready_q$_SDFF_PN0_}]

# DECODE LOADS
# paddr_q[15:8] feed only the test for a register word (address bits 15:8
# zero), so bit 8 forced high turns a write whose setup phase was not seen
# into an access to no register, which the APB state machine answers with
# pslverr and does not forward. The scan input that the net also feeds keeps
# the register's own output.
set decode_loads {}
foreach iterm [$address_qn getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  lappend decode_loads $iterm
}
if {[llength $decode_loads] == 0} {
  error "eco: paddr_q\[8\] drives no decode gate"
}
puts "eco: paddr_q\[8\] decode loads: [join [lmap iterm $decode_loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

# PATCH
# write_unseen = psel_q & penable_q & !apb_pready & !pready_q & pwrite_q, and
# the decode takes paddr_q[8] | write_unseen, whose inverse is
# QN & !write_unseen
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

proc add_cell {master name pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set access_write [odb::dbNet_create $block u_apb_regs.eco_access_write]
set write_unseen_n [odb::dbNet_create $block u_apb_regs.eco_write_unseen_n]
set address_unseen_qn [odb::dbNet_create $block u_apb_regs.eco_paddr_unseen_qn]
set cells [list \
  [add_cell NOR3x1_ASAP7_75t_R u_apb_regs.eco_access_write_nor [dict create A $select_qn B $enable_qn C $write_qn Y $access_write]] \
  [add_cell NAND3x1_ASAP7_75t_R u_apb_regs.eco_write_unseen_nand [dict create A $access_write B $ready_qn C $ready_last_qn Y $write_unseen_n]] \
  [add_cell AND2x2_ASAP7_75t_R u_apb_regs.eco_paddr_unseen_and [dict create A $address_qn B $write_unseen_n Y $address_unseen_qn]]]
foreach iterm $decode_loads {
  $iterm disconnect
  $iterm connect $address_unseen_qn
}

# PLACEMENT
# Each new cell starts at the middle of the registers and gates it joins, and
# only the new cells move in legalisation
set x 0
set y 0
set count 0
foreach net [list $address_qn $select_qn $enable_qn $write_qn $ready_qn $ready_last_qn] {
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
set touched [list $address_qn $select_qn $enable_qn $write_qn $ready_qn $ready_last_qn $access_write $write_unseen_n $address_unseen_qn]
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
puts $stream "decode loads moved: [llength $decode_loads]"
puts $stream "nets touched: [llength $touched] (every signal net rerouted)"
puts $stream "router violations: $violations"
puts $stream "all nets routed: [design_is_routed]"
close $stream
if {$violations > 0} {
  error "eco: $violations router violations"
}
write_db $::env(FLOW_OUT)
