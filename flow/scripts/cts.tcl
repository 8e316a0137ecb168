source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
foreach {name value} {clock_min_layer {} cts_block_clock_pins {} cts_block_insertion_limit 0
    cts_gate_split_sinks 0 cts_gate_span 0 cts_gate_copy_sinks 0 cts_gate_copy_span 0 cts_gate_copy_master {} cts_balance_levels 0
    cts_repair_design 0 cts_leaf_reach 0 cts_macro_hop_delay 0 cts_trunk_repeat 0} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$clock_min_layer eq ""} {
  set clock_min_layer $min_layer
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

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
set trunk [info exists cts_trunk_pitch]

# MACRO CLOCK PINS
# Macros are taken off the clock before the tree is built, so that the tree
# builder does not balance them on a tree of their own, and are hung on the
# nearest leaf of their branch afterwards. A level with a trunk hangs them
# on leaves of the trunk instead, so their pins stay on the clock.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {$trunk} break
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# BLOCK CLOCK PINS
# Hardened blocks come off the clock as well and are fed from its root after
# the tree is built. On the tree builder's own macro tree their insertion is
# matched in full by a delay chain ahead of every register (run 64: 25
# buffers, 330 ps, for a slice view that states 380 ps).
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $cts_block_clock_pins || [$iterm getNet] eq "NULL"} continue
    lappend block_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# GATED BRANCHES
# A gate with many sinks is copied once for each stretch of the die that its
# sinks span, and each copy drives the sinks of its stretch from among them.
# As one gate, the stream gate drove 4,965 flops across the strip from one
# place, below a trunk that the tree could not balance against the ungated
# registers.
#
# A level that sets cts_gate_copy_sinks copies every gate but its root gates
# instead, once for each group of at most that many sinks within
# cts_gate_copy_span um (width and height), and the copies drive their flops
# with no buffer between. Below one unit gate the builder put two or three
# levels of buffers (run 91). Every copy takes its clock, enable and test
# enable from the nets of its original.
proc sink_groups {iterms limit {span 0}} {
  set points [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ($span == 0 || $width + $height <= $span) || [llength $iterms] == 1} {
    return [list $iterms]
  }
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set count [expr {max(2, ([llength $iterms] + $limit - 1) / $limit)}]
  set half [expr {int(round([llength $iterms] * double($count / 2) / $count))}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [sink_groups [lrange $sorted $half end] $limit $span]]
}

# The test enable of a moved gate or a copy joins the nearest leaf of the
# scan enable's buffer tree. The resizer leaves these nets alone, since they
# are constant in the functional mode, and on the original's leaf the copies
# of the request gate saw 471 ps of slew (run 102).
proc buffer_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set ends 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set ends 1
      }
    }
    if {$ends && $net ne $root} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}
proc nearest_leaf_net {net x y} {
  global enable_leaves
  set root [unbuffered_net $net]
  if {![dict exists $enable_leaves $root]} {
    dict set enable_leaves $root [buffer_leaves $root]
  }
  set best $net
  set best_distance {}
  foreach leaf [dict get $enable_leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [[$leaf findITerm Y] getNet]
    }
  }
  return $best
}
set enable_leaves {}

set split_nets {}
set gate_copies {}
foreach inst [$block getInsts] {
  if {$cts_gate_split_sinks == 0 && $cts_gate_copy_sinks == 0} break
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_insts} continue
  if {$cts_gate_copy_master ne ""} {
    $inst swapMaster [$db findMaster $cts_gate_copy_master]
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups {}
  if {$cts_gate_copy_sinks > 0} {
    $gated setSigType CLOCK
    set index 0
    foreach group [sink_groups $sinks $cts_gate_copy_sinks [expr {round($cts_gate_copy_span * $dbu)}]] {
      dict set groups copy$index $group
      incr index
    }
  } elseif {[llength $sinks] > $cts_gate_split_sinks} {
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set span [expr {round($cts_gate_span * $dbu)}]
    set columns {}
    foreach iterm $sinks x $xs {
      dict lappend columns [expr {int(($x - $west) / $span)}] $iterm
    }
    foreach column [lsort -integer [dict keys $columns]] {
      dict set groups column$column [dict get $columns $column]
    }
  }
  if {![dict size $groups]} continue
  set nets [list $gated]
  set first 1
  dict for {suffix members} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $members])}]
    set y [expr {int($sum_y / [llength $members])}]
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_$suffix"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      lappend nets $net
      dict lappend gate_copies [$inst getName] $gate
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set test_enable [$gate findITerm SE]
    if {$cts_gate_copy_sinks > 0 && [$test_enable getNet] ne "NULL"} {
      set net [nearest_leaf_net [$test_enable getNet] $x $y]
      $test_enable disconnect
      $test_enable connect $net
    }
  }
  dict set split_nets [$gated getName] $nets
  if {[llength $nets] > 1} {
    puts "cts: [$inst getName] split into [llength $nets] gates over [llength $sinks] sinks"
  }
}
if {[dict size $split_nets]} {
  detailed_placement -max_displacement $place_displacement
}
if {$cts_gate_copy_sinks > 0} {
  puts "cts: [dict size $gate_copies] gates copied, [llength [concat {*}[dict values $gate_copies]]] copies"
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while M5 has 19
set_wire_rc -clock -layer M5
# A level may add options of its own (cts_options)
if {![info exists cts_options]} {
  set cts_options {}
}
if {$cts_balance_levels} {
  lappend cts_options -balance_levels
}
# A level with a trunk and gate copies needs no tree of the builder, since
# every part of it would be replaced
if {!$trunk || $cts_gate_copy_sinks == 0} {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options
}

# LEAF BUFFERS
# A leaf buffer that stands far from the middle of its registers moves there,
# so that the long wire is ahead of it rather than at the registers' clock
# pins. The leaf of the APB address registers on the west edge stood 95 um
# east of them, and their clock pins saw 233 ps of slew at global route (run
# 64, against 60 ps at sign-off).
foreach net [$block getNets] {
  if {$cts_leaf_reach == 0} break
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} continue
  set registers 1
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set registers 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$registers} continue
  set x [expr {int($sum_x / [llength $sinks])}]
  set y [expr {int($sum_y / [llength $sinks])}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $cts_leaf_reach * $dbu} {
    puts "cts: [[$driver getInst] getName] moved [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]] um to its [llength $sinks] registers"
    [$driver getInst] setLocation $x $y
  }
}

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

proc clock_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets [$output getNet]]
      }
    }
  }
  return $nets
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
set macro_means {}
if {$cts_macro_hop_delay > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    dict set macro_means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
  }
}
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
  set leaves {}
  foreach branch [expr {[dict exists $split_nets [$net getName]] ? [dict get $split_nets [$net getName]] : [list $net]}] {
    lappend leaves {*}[clock_leaves $branch]
  }
  foreach leaf $leaves {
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

  # With a hop delay given, the feed is the net of the macro's branch from
  # which the macro would see the clock nearest the registers' mean arrival,
  # counting a hop delay for each repeater and for its own buffer. Beside the
  # nearest leaf, the staging register files saw the clock up to 220 ps after
  # the registers that write them and missed hold at their write data (run
  # 64, -75.8 ps at sign-off).
  if {$cts_macro_hop_delay > 0 && $best ne ""} {
    sta::worst_slack_cmd max
    set best_cost {}
    foreach branch [expr {[dict exists $split_nets [$net getName]] ? [dict get $split_nets [$net getName]] : [list $net]}] {
      foreach candidate [clock_nets $branch] {
        if {[string match clkbuf_macro_* [$candidate getName]]} continue
        # A gate's own output is no feed: the macro's wire there slowed every
        # register of the gate (run 81)
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} continue
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict size $found]} continue
        set clock [lindex [dict keys $found] 0]
        set distance {}
        foreach terminal [$candidate getITerms] {
          lassign [[$terminal getInst] getLocation] x y
          set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance eq "" || $here < $distance} {
            set distance $here
          }
        }
        set hops [expr {max(0, int(ceil($distance / ($cts_macro_hop * $dbu))) - 1)}]
        set estimate [expr {[dict get $found $clock slow] * 1e12 + ($hops + 1) * $cts_macro_hop_delay}]
        set cost [expr {abs($estimate - [dict get $macro_means $clock])}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set feed $candidate
          set nearest $candidate
          set target [dict get $macro_means $clock]
          set expected $estimate
        }
      }
    }
    puts "cts: $macro aimed at [format %.1f $expected] ps against the registers' [format %.1f $target] ps"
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

  # Repeaters from the feed's nearest pin, so that no clock wire to the macro
  # is longer than a hop. Unbuffered, the top's feeds ran 140 to 250 um and
  # gave 440 to 613 ps of slew at the macros' buffers on global-route
  # parasitics, which the tree's estimate did not show (run 62). Counted from
  # the feed's driver, they added up to three repeaters where the feed's wire
  # already passed beside the macro (run 65).
  set source $feed
  set feed_x {}
  foreach terminal [$feed getITerms] {
    lassign [[$terminal getInst] getLocation] x y
    if {$feed_x eq "" || abs($x - $pin_x) + abs($y - $pin_y) < abs($feed_x - $pin_x) + abs($feed_y - $pin_y)} {
      set feed_x $x
      set feed_y $y
    }
  }
  foreach terminal [$feed getITerms] {
    if {[$terminal isOutputSignal]} {
      set span [expr {abs($pin_x - $feed_x) + abs($pin_y - $feed_y)}]
      set hops [expr {max(0, int(ceil($span / ($cts_macro_hop * [$block getDbUnitsPerMicron]))) - 1)}]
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
# root gate, and on the ungated branch from the pin. Two strong drivers beside
# the root gate each feed a spine straight down the middle of the core, one
# for the northern bands of sinks and one for the southern, with a repeater
# every cts_trunk_repeat um. A tap on the spine at the height of each band
# feeds the leaves of its band. A leaf drives the flops, or the gate copies,
# of one square of the band, and each macro has a leaf of its own beside its
# clock pin. Run 91's spine was one net of 156.9 um with nine taps, which took
# 83 ps and reached 337 ps of slew at global route.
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
set trunk_leaves {}
if {$trunk} {
  set pitch [expr {$cts_trunk_pitch * $dbu}]
  set repeat [expr {$cts_trunk_repeat * $dbu}]
  set driver_master [$db findMaster $cts_trunk_driver]
  set tap_master [$db findMaster $cts_trunk_tap]
  set leaf_master [$db findMaster $cts_trunk_leaf]
  set root_gates [lmap {gate pin} $cts_root_gates {$block findInst $gate}]
  foreach entry $trunk_roots {
    lassign $entry root source_net ungated
    $source_net setSigType CLOCK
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
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set kind "macro_[$inst getId]"
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set kind flop
      } else {
        set kind gate
      }
      set band [expr {int(($y - $y_min) / $pitch)}]
      set column [expr {int($x / $pitch)}]
      dict lappend squares "$band ${column}_$kind" $iterm
    }
    set bands {}
    dict for {key iterms} $squares {
      lassign $key band square
      dict set bands $band $square $iterms
    }

    # Spines
    # Each spine is cut into equal segments of at most cts_trunk_repeat um
    # down to its furthest tap, and a tap hangs on the segment beside it
    set middle [expr {int(($y_max - $y_min) / $pitch / 2)}]
    set row [expr {$ungated ? 3 : 1}]
    set spines {}
    foreach side {south north} offset [list $row [expr {$row + 1}]] {
      set spine_y [expr {$root_y - $offset * [$driver_master getHeight]}]
      set furthest [expr {$side eq "south" ? 0 : $middle + 1}]
      set length [expr {max(0, $spine_y - ($y_min + ($furthest + 0.5) * $pitch))}]
      set count [expr {$repeat > 0 ? max(1, int(ceil($length / double($repeat)))) : 1}]
      set chain [list [place_buffer $block $driver_master clkbuf_trunk_${name}_$side $source_net $root_x $spine_y]]
      for {set index 1} {$index < $count} {incr index} {
        lappend chain [place_buffer $block $driver_master clkbuf_trunk_${name}_${side}_repeat$index [lindex $chain end] \
          $root_x [expr {$spine_y - $index * $length / $count}]]
      }
      dict set spines $side [list $spine_y [expr {$length / $count}] $chain]

      # The southern spine's first segment carries no tap, so below a root
      # gate its driver goes and the gate drives that segment itself, one
      # stage fewer on the longest path
      if {$side eq "south" && !$ungated && $count > 1 && $spine_y - ($y_min + ($middle + 0.5) * $pitch) >= $length / $count} {
        set driver [[lindex $chain 0] getFirstOutput]
        set first [[$block findInst clkbuf_trunk_${name}_south_repeat1] findITerm A]
        $first disconnect
        $first connect $source_net
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy [lindex $chain 0]
        lset chain 0 NULL
        dict set spines $side [list $spine_y [expr {$length / $count}] $chain]
      }
    }

    # Taps, one for each side of the spine in each band, so that each drives
    # half the band's leaves
    set leaves 0
    set tap_count 0
    dict for {band members} $bands {
      lassign [dict get $spines [expr {$band <= $middle ? "south" : "north"}]] spine_y segment_length chain
      set tap_y [expr {$y_min + ($band + 0.5) * $pitch}]
      set segment [expr {$segment_length > 0 ? min([llength $chain] - 1, int(($spine_y - $tap_y) / $segment_length)) : 0}]
      set taps {}
      foreach square [dict keys $members] {
        set half [expr {([lindex [split $square _] 0] + 0.5) * $pitch < $trunk_x ? "west" : "east"}]
        if {![dict exists $taps $half]} {
          dict set taps $half [place_buffer $block $tap_master clkbuf_trunk_${name}_tap${band}_$half [lindex $chain $segment] $trunk_x $tap_y]
          incr tap_count
        }
      }

      # Leaves
      dict for {square iterms} $members {
        set column [lindex [split $square _] 0]
        set tap [dict get $taps [expr {($column + 0.5) * $pitch < $trunk_x ? "west" : "east"}]]
        set limit [expr {[string match *flop $square] ? $cts_trunk_leaf_loads : $cts_trunk_leaf_gates}]
        set index 0
        foreach group [sink_groups $iterms $limit] {
          set sum_x 0
          set sum_y 0
          foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
          }
          set leaf_name clkbuf_trunk_${name}_tap${band}_${square}_$index
          set leaf [place_buffer $block $leaf_master $leaf_name $tap [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
          foreach iterm $group {
            $iterm connect $leaf
          }
          lappend trunk_leaves [$block findInst $leaf_name]
          incr index
          incr leaves
        }
      }
    }
    set repeaters [expr {[llength [lindex [dict get $spines south] 2]] + [llength [lindex [dict get $spines north] 2]] - 2}]
    puts "cts: trunk $name drives $repeaters repeaters, $tap_count taps and $leaves leaf buffers for [llength $loads] loads, [llength $upper] buffers of the builder removed"
  }
}

# BALANCE
# The port registers are judged against the mean arrival of every register,
# and the leaves differ by their distance from the pin, by the gate copy that
# stands under most of them and by the root gate that the ungated branch
# lacks. Each leaf whose registers' mean arrival at the slow corner lies
# before the latest leaf's gets delay buffers ahead of it: first as many
# slow buffers as fit below the latest leaf, then fast ones, which may pass
# it by a quarter of their step. The step of each kind is measured on the
# earliest leaf. Delay buffers go in right ahead of the leaf, so that its
# chain runs from the tap in the order the buffers were added.
proc delay_leaf {leaf master count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set input [$leaf findITerm A]
    set suffix 0
    while {[$block findInst [$leaf getName]_delay$suffix] ne "NULL"} {
      incr suffix
    }
    lassign [$leaf getLocation] x y
    set net [place_buffer $block $master [$leaf getName]_delay$suffix [$input getNet] $x $y]
    $input disconnect
    $input connect $net
  }
}
if {[llength $trunk_leaves]} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set leaves [dict create {*}[concat {*}[lmap leaf $trunk_leaves {list $leaf 1}]]]
  estimate_parasitics -placement
  set means [leaf_arrivals $leaves]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "cts: %d leaves at %.1f to %.1f ps" [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $target]
  set added 0
  foreach master $cts_balance_buffers rounding {0.0 0.25} {
    set master [$db findMaster $master]
    set earliest {}
    dict for {leaf mean} $means {
      if {$earliest eq "" || $mean < [dict get $means $earliest]} {
        set earliest $leaf
      }
    }
    set before [dict get $means $earliest]
    delay_leaf $earliest $master 1
    incr added
    estimate_parasitics -placement
    set means [leaf_arrivals $leaves]
    set step [expr {max(1.0, [dict get $means $earliest] - $before)}]
    dict for {leaf mean} $means {
      set count [expr {int(floor(($target - $mean) / $step + $rounding))}]
      if {$count > 0} {
        delay_leaf $leaf $master $count
        incr added $count
      }
    }
    estimate_parasitics -placement
    set means [leaf_arrivals $leaves]
    puts [format "cts: delay buffers of %.1f ps (%s), %d in all, leaves at %.1f to %.1f ps" $step [$master getName] $added \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  }
}
set_propagated_clock [all_clocks]

# BLOCKS ON THE TREE
# Each block's clock pin is fed from the clock's root through repeaters, so
# that it sees the clock early. Its registers follow by the insertion that
# its view states, and that is matched up to the block's budget: where the
# blocks would still lag the registers' mean arrival, delay buffers go ahead
# of the registers' tree, and where one would lead, ahead of its pin. A block
# over its budget shows as a miss at its ports rather than as a longer chain.
proc view_insertion {master pin} {
  set quoted {\s*\(\s*"?}
  set closed {"?\s*\)}
  foreach lib $::env(FLOW_SLOW_LIBS) {
    if {[file extension $lib] eq ".gz"} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp -indices "cell$quoted$master$closed" $text cell]} continue
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    regexp -start [lindex $cell 0] -indices "pin$quoted$pin$closed" $text at
    set paths {}
    foreach side {min max} {
      set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
      if {[regexp -start [lindex $at 0] $side$pattern $text -> value]} {
        lappend paths [expr {$value * $scale}]
      }
    }
    if {[llength $paths] == 2} {
      return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
    }
    return 0.0
  }
  return 0.0
}

proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  dict for {clock corners} $found {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  error "cts: no clock arrives at $pin"
}

# Delay buffers on a net, ahead of every load but the ones named in keep
proc delay_chain {net count master prefix keep} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ni $keep ? $iterm : [continue]}}]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set suffix 0
    while {[$block findInst ${prefix}_$suffix] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$suffix]
    set delayed [odb::dbNet_create $block ${prefix}_${suffix}_clk]
    $delayed setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
}

if {[llength $block_clock_pins]} {
  set hop_master [$db findMaster $cts_root_buffer]
  set delay_master [$db findMaster [lindex $cts_buffers 0]]
  set core [$block getCoreArea]
  set branches {}
  set first_hops {}
  foreach pair $block_clock_pins {
    lassign $pair iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {![llength [$net getBTerms]]} {
      error "cts: [[$iterm getInst] getName] is not clocked from a port"
    }
    set port [lindex [$net getBTerms] 0]
    set root [[lindex [$port getBPins] 0] getBBox]
    set root_x [$root xCenter]
    set root_y [$root yCenter]
    set clock ""
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq [$port getName]} {
          set clock [get_name $candidate]
        }
      }
    }
    set inst [$iterm getInst]
    set name "clkbuf_block_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
    set span [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set hops [expr {max(1, int(ceil($span / ($cts_macro_hop * $dbu))))}]
    set source $net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set fraction [expr {double($hop) / $hops}]
      set repeater [odb::dbInst_create $block $hop_master ${name}_hop$hop]
      set hop_net [odb::dbNet_create $block ${name}_hop${hop}_clk]
      $hop_net setSigType CLOCK
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $hop_net
      set x [expr {int($root_x + ($pin_x - $root_x) * $fraction)}]
      set y [expr {int($root_y + ($pin_y - $root_y) * $fraction)}]
      set x [expr {max([$core xMin], min([$core xMax] - [$hop_master getWidth], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$hop_master getHeight], $y))}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      if {$hop == 1} {
        dict lappend first_hops [$net getName] $repeater
      }
      set source $hop_net
    }
    $iterm connect $source
    set insertion [view_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    set matched [expr {min($insertion, $cts_block_insertion_limit)}]
    dict set branches "[$inst getName]/[[$iterm getMTerm] getName]" [list $net $source $matched $clock]
    puts "cts: [$inst getName] fed from [$net getName] over [format %.1f [expr {$span / double($dbu)}]] um with $hops repeaters; its view states [format %.1f $insertion] ps, matched [format %.1f $matched] ps"
  }

  # The registers' tree takes delay buffers until the blocks' mean lag is
  # within half a buffer. The first buffer measures the step, so that the
  # chain does not overshoot and leave each block its own chain to match.
  set step 0
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set means {}
    set lags {}
    dict for {pin branch} $branches {
      lassign $branch net source matched clock
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock slow]
      }
      lappend lags [expr {[slow_arrival $pin] + $matched - [dict get $means $clock]}]
    }
    set lag [expr {[tcl::mathop::+ {*}$lags] / [llength $lags]}]
    if {$round == 1} {
      set step [expr {max(5.0, $previous - $lag)}]
    }
    puts "cts: blocks lag the registers by [format %.1f $lag] ps after $added delay buffers"
    if {$step == 0 ? $lag < 5.0 : $lag < $step / 2} break
    set count [expr {$step == 0 ? 1 : max(1, int(round($lag / $step)))}]
    dict for {root_name repeaters} $first_hops {
      delay_chain [$block findNet $root_name] $count $delay_master delaybuf_registers $repeaters
    }
    set previous $lag
    incr added $count
  }
  if {$step == 0} {
    set step 15.0
  }

  # A block that leads takes delay buffers ahead of its own pin
  dict for {pin branch} $branches {
    lassign $branch net source matched clock
    set lead [expr {[dict get $means $clock] - [slow_arrival $pin] - $matched}]
    set count [expr {int(round($lead / $step))}]
    if {$count > 0} {
      delay_chain $source $count $delay_master delaybuf_[regsub -all {[^A-Za-z0-9]} $pin _] {}
    }
  }
  estimate_parasitics -placement
  dict for {pin branch} $branches {
    lassign $branch net source matched clock
    set mean [mean_clock_arrival $clock slow]
    puts "cts: $pin at [format %.1f [slow_arrival $pin]] ps, registers' mean [format %.1f $mean] ps, matched [format %.1f $matched] ps"
  }
}
detailed_placement -max_displacement $place_displacement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# Hold is repaired with the scan controls free, so that the shift paths from
# each flop to the next one's scan input are repaired too
if {$cts_repair_design} {
  repair_design
}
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
set stream [open $report a]
foreach pair $block_clock_pins {
  set pin "[[[lindex $pair 0] getInst] getName]/[[[lindex $pair 0] getMTerm] getName]"
  puts $stream "block clock pin $pin at [format %.1f [slow_arrival $pin]] ps (slow)"
}
close $stream
tee -file $report -append -quiet {report_clock_arrivals}
tee -file $report -append -quiet {report_gate_copies}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet [list puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"]
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1}
write_db $::env(FLOW_OUT)
