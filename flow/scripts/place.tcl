source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# SYNTHESIS BUFFERS
# A level may remove them once its cells have places (remove_synthesis_buffers),
# so that net repair below builds its trees from those places
if {[info exists remove_synthesis_buffers] && $remove_synthesis_buffers} {
  remove_buffers
}

# SCAN ENABLE LEAVES
set scan_step enable
source $::env(FLOW_SCRIPTS)/scan.tcl

# TIES AND PORT BUFFERS
# A resizer command after ties were inserted stops with EST-0104 unless the
# parasitics are estimated again in between
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
estimate_parasitics -placement
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement

# REPAIR
# The scan controls are held by case analysis, and the resizer leaves a
# constant net alone, so they are freed while the nets are repaired. Timing
# repair leaves some slews over the limit, so the nets are repaired again
# after it. A level may keep some masters out of net repair and give a
# longest unbuffered wire (place_fixed_masters, place_max_wire_length).
proc repair_nets {} {
  global place_fixed_masters place_max_wire_length
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {[info exists place_fixed_masters]} {
    set_dont_use $place_fixed_masters
  }
  if {[info exists place_max_wire_length]} {
    repair_design -max_wire_length $place_max_wire_length
  } else {
    repair_design
  }
  if {[info exists place_fixed_masters]} {
    unset_dont_use $place_fixed_masters
    set_dont_use $::env(FLOW_DONT_USE)
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$place_repair} {
  repair_nets
  detailed_placement -max_displacement $place_displacement
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  estimate_parasitics -placement
  repair_nets
}
detailed_placement -max_displacement $place_displacement
check_placement -verbose

# Buffers and ties added above join the supplies
global_connect
check_supply_pins

# CHECKS
# Every endpoint must be constrained and every register clocked
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "place: check_setup is not clean"
}

# REPORTS
set report $::env(FLOW_REPORTS)/place.txt
set kinds {}
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fake* - qsr_* { set kind macro }
    SDF* { set kind flop }
    ICG* { set kind clock_gate }
    TAPCELL* { set kind tap }
    TIE* { set kind tie }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
    default { set kind logic }
  }
  dict incr kinds $kind
  if {$kind ni {macro tap} && [regexp {_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set stream [open $report w]
puts $stream "cells by kind: $kinds"
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $stream [format "%sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
close $stream
estimate_parasitics -placement
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1}

# Level's own figures on the placed floorplan
if {[file exists $::env(FLOW_CONFIG)/strip_report.tcl]} {
  source $::env(FLOW_CONFIG)/strip_report.tcl
}
write_db $::env(FLOW_OUT)
