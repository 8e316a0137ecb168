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
# ROOT GATE AT THE PIN
# The builder counts the root gate as one sink of the ungated tree and fed it
# from that tree's root buffer 55 um south of the pin (85 ps at the gate's
# clock pin in run 66), so a level with a trunk joins the gate to the pin's
# own net
proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
if {[info exists cts_trunk_pitch]} {
  set trunk_roots {}
  foreach {gate pin} $cts_root_gates {
    set root [$block findInst $gate]
    set clock_iterm [$root findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect [[$block findBTerm $pin] getNet]
    lappend trunk_roots [list $root [[$root findITerm GCLK] getNet] 0]
  }
  lappend trunk_roots [list $root [[$block findBTerm $pin] getNet] 1]
}

# TRUNK
# A level that sets cts_trunk_pitch replaces the builder's tree under each
# root gate, and on the ungated branch from the pin. Strong drivers beside
# the root gate each feed one straight net down the middle of the core, one
# for the northern bands and one for the southern, with a tap buffer at the
# height of each band of sinks. Each tap feeds a leaf buffer for every square
# of its band that holds clock gates or macros, and for every square that
# holds flops, at most cts_trunk_leaf_loads sinks a leaf. Flop leaves under
# the root gate sit behind cts_register_delay more buffers, so that these
# flops are clocked near the gated flops below their unit gates. The
# builder's tree from the root gate to its clock gates had five buffer levels
# and chains of delay buffers (run 66).
proc place_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y)))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
if {[info exists cts_trunk_pitch]} {
  set um [$block getDbUnitsPerMicron]
  set pitch [expr {$cts_trunk_pitch * $um}]
  set driver_master [$db findMaster $cts_trunk_driver]
  set tap_master [$db findMaster $cts_trunk_tap]
  set leaf_master [$db findMaster $cts_trunk_leaf]
  set root_gates [lmap {gate pin} $cts_root_gates {$block findInst $gate}]
  foreach entry $trunk_roots {
    lassign $entry root source_net ungated
    set upper {}
    set loads {}
    set nets [list $source_net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $root_gates} continue
        set load [$iterm getInst]
        if {[clock_buffer $load]} {
          lappend upper $load
          if {[[$load findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$load findITerm Y] getNet]
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach buffer $upper {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && $net ne $source_net && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }

    # Squares of one pitch, in bands across the core
    set name [expr {$ungated ? "ungated" : [regsub -all {[^A-Za-z0-9]} [$root getName] _]}]
    lassign [$root getLocation] root_x root_y
    set trunk_x [expr {$root_x + [[$root getMaster] getWidth] / 2}]
    set y_min {}
    set y_max {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {$y_min eq "" || $y < $y_min} {set y_min $y}
      if {$y_max eq "" || $y > $y_max} {set y_max $y}
    }
    set squares {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set master [[$iterm getInst] getMaster]
      set kind [expr {[$master isSequential] && ![string match ICG* [$master getName]] ? "flop" : "gate"}]
      set band [expr {int(($y - $y_min) / $pitch)}]
      set column [expr {int($x / $pitch)}]
      dict lappend squares "$band ${column}_$kind" $iterm
    }
    set bands {}
    dict for {key iterms} $squares {
      lassign $key band square
      dict set bands $band $square $iterms
    }
    set middle [expr {int(($y_max - $y_min) / $pitch / 2)}]
    set row [expr {$ungated ? 3 : 1}]
    set south [place_buffer $block $driver_master clkbuf_trunk_${name}_south $source_net $root_x [expr {$root_y - $row * [$driver_master getHeight]}]]
    set north [place_buffer $block $driver_master clkbuf_trunk_${name}_north $source_net $root_x [expr {$root_y - ($row + 1) * [$driver_master getHeight]}]]
    set leaves 0
    dict for {band members} $bands {
      set trunk [expr {$band <= $middle ? $south : $north}]
      set tap [place_buffer $block $tap_master clkbuf_trunk_${name}_tap$band $trunk $trunk_x [expr {$y_min + ($band + 0.5) * $pitch}]]
      dict for {square iterms} $members {
        set iterms [lsort -command {apply {{a b} {
          expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
        }}} $iterms]
        for {set first 0} {$first < [llength $iterms]} {incr first $cts_trunk_leaf_loads} {
          set group [lrange $iterms $first [expr {$first + $cts_trunk_leaf_loads - 1}]]
          set sum_x 0
          set sum_y 0
          foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          set x [expr {$sum_x / [llength $group]}]
          set y [expr {$sum_y / [llength $group]}]
          set leaf_name clkbuf_trunk_${name}_tap${band}_${square}_$first
          set input $tap
          if {!$ungated && [string match *flop $square]} {
            for {set stage 0} {$stage < $cts_register_delay} {incr stage} {
              set input [place_buffer $block $leaf_master ${leaf_name}_delay$stage $input $x $y]
            }
          }
          set leaf [place_buffer $block $leaf_master $leaf_name $input $x $y]
          foreach iterm $group {
            $iterm connect $leaf
          }
          incr leaves
        }
      }
    }
    puts "cts: trunk $name drives [dict size $bands] taps and $leaves leaf buffers for [llength $loads] loads, [llength $upper] buffers of the builder removed"
  }

  # The builder's delay buffers go too, each a buffer that feeds one other
  # clock buffer, since the ungated branch is balanced by measurement below
  foreach inst [$block getInsts] {
    if {![clock_buffer $inst] || [string match clkbuf_trunk_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![clock_buffer [[lindex $loads 0] getInst]]} continue
    set load [lindex $loads 0]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
  }
}

# UNGATED BRANCH
# The port registers are judged against the mean arrival of every register,
# and the builder's delay buffers are gone, so a chain of buffers at the pin
# delays the ungated branch until its registers' mean arrival at the slow
# corner meets that of every register
proc under_root {iterm roots} {
  while 1 {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {set driver $other}
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {$inst in $roots} {
      return 1
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      return 0
    }
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {[info exists cts_trunk_pitch]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
  set all {}
  set ungated {}
  foreach pin [all_registers -clock_pins] {
    lappend all $pin
    if {![under_root [sta::sta_to_db_pin $pin] $root_insts]} {
      lappend ungated $pin
    }
  }
  set target [mean_arrival $all]
  set chain_master [$db findMaster $cts_balance_buffer]
  set port_net [[$block findBTerm [lindex $cts_root_gates 1]] getNet]
  lassign [[lindex $root_insts 0] getLocation] chain_x chain_y
  set stage 0
  set step 0
  while 1 {
    set arrival [mean_arrival $ungated]
    puts [format "cts: %d registers on the ungated branch at %.1f ps, all %d at %.1f ps, %d delay buffers" [llength $ungated] $arrival [llength $all] $target $stage]
    if {$stage >= 40 || $arrival > $target || $step > 0 && $arrival + $step / 2 > $target} break
    set buffer [odb::dbInst_create $block $chain_master clkbuf_ungated_delay_$stage]
    set net [odb::dbNet_create $block clkbuf_ungated_delay_${stage}_clk]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $root_insts} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $chain_x [expr {$chain_y - ($stage + 1) * [$chain_master getHeight]}]
    $buffer setPlacementStatus PLACED
    incr stage
    estimate_parasitics -placement
    set step [expr {[mean_arrival $ungated] - $arrival}]
  }
}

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
