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

# FANOUT TREES
# Net repair buffers a long net of many loads as a chain along its route. In
# run 111 u_apb_regs.cross_word[1] reached its word select through 21 buffers
# (-279.9 ps at placement). A level may give such nets a tree here instead
# (place_fanout_limit): the loads are halved across the longer side of their
# box until a group holds at most place_fanout_group of them, and each group
# gets a buffer at its centre, level by level up to the driver.
proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [load_location $iterm] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {net master size} {
  global block
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  while {[llength $loads] > $size} {
    set inputs {}
    foreach group [split_loads $loads $size] {
      set name fanout_tree_[incr ::fanout_tree_count]
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block $name]
      set x_sum 0
      set y_sum 0
      foreach iterm $group {
        lassign [load_location $iterm] x y
        incr x_sum $x
        incr y_sum $y
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
  }
}

if {[info exists place_fanout_limit]} {
  set ::fanout_tree_count 0
  set master [[ord::get_db] findMaster $place_fanout_buffer]
  set skipped [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]]
  set trees 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || $net in $skipped || [$net getITermCount] <= $place_fanout_limit} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
        set clocked 1
        break
      }
    }
    if {$clocked} {
      continue
    }
    incr trees
    build_fanout_tree $net $master $place_fanout_group
  }
  puts "place: $trees nets over $place_fanout_limit loads get trees of $::fanout_tree_count buffers"
  estimate_parasitics -placement
}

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
