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

# CLOCK LEAVES ON ROUTED WIRES
# The tree stage balances the trunk's leaves on placement parasitics. At
# global route the flops of run 102 spread again from 237 to 276 ps to 243
# to 325 ps, since the routed clock wires are longer than their estimate,
# the more so the further the leaf and the longer its delay chain. So each
# chain is lengthened or shortened once on the routed parasitics, towards
# the latest leaf that has no delay buffer. A buffer's step is its own delay
# where one goes, and the mean of its kind where one is added.
if {[info exists cts_trunk_pitch]} {
  estimate_parasitics -global_routing
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]] || [string match *_delay* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] && [string match clkbuf_trunk_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]]} {
      dict set leaves $inst 1
    }
  }
  set means [leaf_arrivals $leaves]
  set target {}
  set steps {}
  dict for {leaf mean} $means {
    set delays [leaf_delays $leaf]
    if {![llength $delays] && ($target eq "" || $mean > $target)} {
      set target $mean
    }
    foreach buffer $delays next [lrange [concat $delays $leaf] 1 end] {
      dict lappend steps [[$buffer getMaster] getName] [expr {[get_property [get_pins [$next getName]/A] arrival_max_rise] \
        - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    }
  }
  set steps [dict map {master delays} $steps {expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}}]
  puts [format "route: %d leaves at %.1f to %.1f ps, balanced to %.1f ps" [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]

  set removed 0
  set added 0
  set edits {}
  lassign $cts_balance_buffers slow fast
  dict for {leaf mean} $means {
    set delays [leaf_delays $leaf]
    if {$mean > $target && [llength $delays]} {
      set leaf_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
      set best 0
      set best_error [expr {$mean - $target}]
      for {set count 1} {$count <= [llength $delays]} {incr count} {
        set gain [expr {$leaf_arrival - [get_property [get_pins [[lindex $delays end-[expr {$count - 1}]] getName]/A] arrival_max_rise]}]
        if {abs($mean - $gain - $target) < $best_error} {
          set best $count
          set best_error [expr {abs($mean - $gain - $target)}]
        }
      }
      if {$best} {
        dict set edits $leaf [list shorten $best]
        incr removed $best
      }
    } elseif {$mean < $target} {
      # The mix of slow and fast buffers nearest the shortfall, passing it
      # by at most a quarter of a fast buffer
      set short [expr {$target - $mean}]
      set slow_step [expr {[dict exists $steps $slow] ? [dict get $steps $slow] : 1e9}]
      set fast_step [expr {[dict exists $steps $fast] ? [dict get $steps $fast] : 1e9}]
      set slow_count 0
      set fast_count 0
      set best_error $short
      for {set slow_try 0} {$slow_try * $slow_step <= $short + $fast_step} {incr slow_try} {
        for {set fast_try 0} {$fast_try <= 4} {incr fast_try} {
          set error [expr {$short - $slow_try * $slow_step - $fast_try * $fast_step}]
          if {$error >= -$fast_step / 4 && abs($error) < abs($best_error)} {
            set best_error $error
            set slow_count $slow_try
            set fast_count $fast_try
          }
        }
      }
      if {$slow_count + $fast_count} {
        dict set edits $leaf [list lengthen $slow_count $fast_count]
        incr added [expr {$slow_count + $fast_count}]
      }
    }
  }
  # The edits go through the resizer and ahead of the incremental route, as
  # its own repairs do. Made directly in the database between the start and
  # the end of the incremental route, they left the parasitics inconsistent
  # for the repair that followed (EST-0104, runs 103 and 104). The resizer
  # legalises each new buffer with the detailed placer, which must have run
  # once in the session (a floating-point exception in run 105).
  detailed_placement -max_displacement $place_displacement
  dict for {leaf edit} $edits {
    if {[lindex $edit 0] eq "shorten"} {
      # Names, never an empty list: remove_buffers with no match strips every
      # buffer of the design
      set names [lmap buffer [lrange [leaf_delays $leaf] end-[expr {[lindex $edit 1] - 1}] end] {$buffer getName}]
      if {[llength $names]} {
        remove_buffers {*}$names
      }
      continue
    }
    lassign [$leaf getLocation] x y
    foreach master [list $slow $fast] count [lrange $edit 1 2] {
      for {set index 0} {$index < $count} {incr index} {
        set suffix [llength [leaf_delays $leaf]]
        insert_buffer -buffer_cell $master -load_pins [get_pins [$leaf getName]/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name [$leaf getName]_delay$suffix -net_name [$leaf getName]_delay${suffix}_clk
        [[$leaf findITerm A] getNet] setSigType CLOCK
      }
    }
  }
  global_route -start_incremental
  detailed_placement -max_displacement $place_displacement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(FLOW_REPORTS)/congestion_clock.rpt
  puts "route: $removed delay buffers removed and $added added"
}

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
#
# Each round estimates the parasitics once, and the first reports them
# before any repair.
if {$route_repair} {
  foreach round {1 2} {
    estimate_parasitics -global_routing
    if {$round == 1} {
      set report $::env(FLOW_REPORTS)/global_route_unrepaired.txt
      tee -file $report -quiet {report_clock_arrivals}
      tee -file $report -append -quiet {report_worst_slack -max -digits 1}
      tee -file $report -append -quiet {report_tns -digits 1}
      tee -file $report -append -quiet {report_worst_slack -min -digits 1}
      tee -file $report -append -quiet [list puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"]
    }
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
tee -file $report -quiet {report_clock_arrivals}
tee -file $report -append -quiet {report_gate_copies}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet [list puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"]
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 1}
write_guides [file rootname $::env(FLOW_OUT)].guide
write_db $::env(FLOW_OUT)
