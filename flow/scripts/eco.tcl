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
# (run 61). The port budgets count from the registers' mean clock arrival,
# which the SDC measures when it is read, so it is read again on the
# extracted clock wires (run 61's port register was clocked 52 ps before the
# reference of the database before routing).
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Setup and hold slack and total negative slack in ps, and the pins over
# their slew limit
proc measure {} {
  set figures {}
  foreach {key command} {setup {report_worst_slack -max -digits 2} tns {report_tns -digits 2}
    hold {report_worst_slack -min -digits 2} slews {report_check_types -max_slew -violators}} {
    with_output_to_variable text $command
    if {$key eq "slews"} {
      dict set figures $key [regexp -all -line {VIOLATED} $text]
    } elseif {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
      dict set figures $key $value
    } else {
      error "eco: no figure in '$text'"
    }
  }
  return $figures
}

set spef [file rootname $::env(FLOW_OUT)].spef
read_extraction [file rootname $::env(FLOW_OUT)].routed.spef
set routed [measure]
puts "eco: routed database $routed"
report_check_types -max_slew -max_capacitance

# REPAIR
# Each cell's master and place are kept, so that the changed cells and their
# nets can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# SLEW
# The driver of a net over its slew limit takes the strongest cell of its own
# function and flavour. On run 66's routed slice the extraction found 391
# pins over the limit on 65 nets that the estimate at global route had
# passed; sizing left 7 nets, where net repair would add cells on long wires.
proc slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc usable {name} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

foreach round {1 2} {
  foreach driver [slew_drivers] {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_lib_cells -of_objects $cell]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [get_name $master] -> stem flavour]} continue
    set strongest $master
    foreach candidate [get_lib_cells */${stem}x*_ASAP7_75t_$flavour] {
      if {![usable [get_name $candidate]] || ![sta::equiv_cells $master $candidate]} continue
      if {[get_property $candidate area] > [get_property $strongest area]} {
        set strongest $candidate
      }
    }
    if {[get_name $strongest] ne [get_name $master]} {
      replace_cell $cell [get_name $strongest]
    }
  }
}
puts "eco: [llength [slew_drivers]] nets over the slew limit after sizing"

# SETUP AND HOLD
# Setup is repaired by sizing only, and net repair is left out. Run 64's
# repair_design buffered 70 long nets, whose wires came out longer after
# legalisation and the reroute (one from 172.6 to 298.8 um), and sign-off
# then read setup -395.3 ps where the repair had reached +0.1 ps.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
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

set violations [detailed_route_num_drvs]

# The database is written before extraction, because extract_parasitics
# drops the router's patches. Run 66's repaired database was written after
# it, and sign-off found 17,138 M2 minimum-area and 11,467 corner-spacing
# markers and 7 M2 wires missing from the GDS where the router reported none.
set repaired_db [file rootname $::env(FLOW_OUT)].repaired.odb
write_db $repaired_db

# JUDGEMENT
# The repaired database is kept only if its extraction is no worse than the
# routed one's in setup, total negative slack, hold and slew, since the
# reroute can lose more than the repair gained (run 64). Otherwise the routed
# database goes on unchanged.
read_extraction $spef
set repaired [measure]
puts "eco: repaired database $repaired"
set routed_violations 0
if {[file exists $::env(FLOW_REPORTS)/route.txt]} {
  set route_report [read [set stream [open $::env(FLOW_REPORTS)/route.txt]]]
  close $stream
  regexp {router violations: (\d+)} $route_report -> routed_violations
}
set keep [expr {$violations <= $routed_violations
  && [dict get $repaired setup] >= [dict get $routed setup]
  && [dict get $repaired tns] >= [dict get $routed tns]
  && [dict get $repaired hold] >= [dict get $routed hold]
  && [dict get $repaired slews] <= [dict get $routed slews]}]

# REPORTS
set report $::env(FLOW_REPORTS)/eco.txt
set stream [open $report w]
puts $stream "cells changed: [dict size $changed]"
puts $stream "nets touched: $touched (every signal net rerouted)"
puts $stream "router violations: $violations"
foreach {label figures} [list routed $routed repaired $repaired] {
  puts $stream [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew violations" $label \
    [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] [dict get $figures slews]]
}
puts $stream [expr {$keep ? "kept: the repaired database" : "kept: the routed database, unchanged"}]
close $stream
if {$keep} {
  file rename -force $repaired_db $::env(FLOW_OUT)
} else {
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
}
