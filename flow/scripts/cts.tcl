source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# CLOCK GATES
# The gates sit on the clock path, so they take the fast flavour, and each
# root gate is upsized and moves next to its clock pin. The root gates are
# held there while the tree is built, since the tree builder moves clock
# gates towards their sinks.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+_ASAP7_75t_)[RL]$} $master -> stem]} {
    $inst swapMaster [$db findMaster ${stem}$cts_gate_flavour]
  }
}
set root_insts {}
foreach {gate pin} $cts_root_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "cts: no root gate $gate"
  }
  # A level's floorplan may already hold the gate in place
  $inst setPlacementStatus PLACED
  $inst swapMaster [$db findMaster $cts_root_gate_master]
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$pin_box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend root_insts $inst
}
detailed_placement -max_displacement $place_displacement
foreach inst $root_insts {
  $inst setPlacementStatus FIRM
}

# MACRO CLOCK PINS
# Macros are taken off the clock before the tree is built, so that the tree
# builder does not balance them on a tree of their own, and are hung on the
# nearest leaf of their branch afterwards
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while M5 has 19
set_wire_rc -clock -layer M5
# A level may add options of its own (cts_options)
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options

proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer, so that it sees the clock with that
# leaf's registers. Hung on the leaf net itself, a macro at the end of a long
# branch saw a 507 ps slew and the clock 224 ps after the leaf's registers
# (run 48).
set macro_nets {}
foreach pair $macro_clock_pins {
  lassign $pair iterm net
  dict lappend macro_nets [[$iterm getInst] getName] $pair
}
set buffer_master [$db findMaster [lindex $cts_buffers 1]]
dict for {macro pairs} $macro_nets {
  lassign [lindex $pairs 0] iterm net
  set pin_x 0
  set pin_y 0
  foreach pair $pairs {
    lassign [[lindex $pair 0] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pairs]}]
    set pin_y [expr {$pin_y + $y / [llength $pairs]}]
  }
  set nearest $net
  set best {}
  foreach leaf [clock_leaves $net] {
    # Another macro's own branch is no leaf of the tree
    if {[string match clkbuf_macro_* [$leaf getName]]} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $leaf
        set feed NULL
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
          }
        }
      }
    }
  }
  if {$best eq "" || $feed eq "NULL"} {
    # No leaf buffer on this branch: the pins join the branch's own net
    foreach pair $pairs {
      [lindex $pair 0] connect $nearest
    }
    puts "cts: $macro on [$nearest getName]"
    continue
  }
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro _]"
  set core [$block getCoreArea]

  # Repeaters from the feed's driver, so that no clock wire to the macro is
  # longer than a hop. Unbuffered, the top's feeds ran 140 to 250 um and gave
  # 440 to 613 ps of slew at the macros' buffers on global-route parasitics,
  # which the tree's estimate did not show (run 62).
  set source $feed
  foreach terminal [$feed getITerms] {
    if {[$terminal isOutputSignal]} {
      lassign [[$terminal getInst] getLocation] feed_x feed_y
      set span [expr {abs($pin_x - $feed_x) + abs($pin_y - $feed_y)}]
      set hops [expr {int(ceil($span / ($cts_macro_hop * [$block getDbUnitsPerMicron]))) - 1}]
      for {set hop 1} {$hop <= $hops} {incr hop} {
        set fraction [expr {double($hop) / ($hops + 1)}]
        set repeater [odb::dbInst_create $block $buffer_master ${name}_hop$hop]
        set hop_net [odb::dbNet_create $block ${name}_hop${hop}_clk]
        $hop_net setSigType CLOCK
        [$repeater findITerm A] connect $source
        [$repeater findITerm Y] connect $hop_net
        set x [expr {int($feed_x + ($pin_x - $feed_x) * $fraction)}]
        set y [expr {int($feed_y + ($pin_y - $feed_y) * $fraction)}]
        set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], $y))}]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set source $hop_net
      }
      puts "cts: $macro fed over [format %.1f [expr {$span / double([$block getDbUnitsPerMicron])}]] um with $hops repeaters"
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master $name]
  set branch [odb::dbNet_create $block ${name}_clk]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  foreach pair $pairs {
    [lindex $pair 0] connect $branch
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], int($pin_x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], int($pin_y)))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $macro on $name, fed from [$feed getName] beside [$nearest getName]"
}
foreach inst $root_insts {
  $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $place_displacement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# Hold is repaired with the scan controls free, so that the shift paths from
# each flop to the next one's scan input are repaired too
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $place_displacement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
set report $::env(FLOW_REPORTS)/cts.txt
estimate_parasitics -placement
tee -file $report -quiet {report_clock_skew -digits 1}
tee -file $report -append -quiet {report_clock_latency -digits 1}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1}
write_db $::env(FLOW_OUT)
