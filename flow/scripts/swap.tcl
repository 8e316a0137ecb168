set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction comes from a session of its own, since extract_parasitics
# drops the router's patches from the database that this stage writes. The
# swaps below keep every wire, so it stays true to the end. Its session
# renamed the same instances first.
source $::env(FLOW_SCRIPTS)/names.tcl
puts "swap: [rename_net_namesakes] instances renamed"
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Slacks in ps. After replace_cell the timer's incremental update left
# required times stale (worst slack -1176.6 ps on the slice where a full
# update gives -21.8 ps), so every measurement starts from a full update.
proc figures {} {
  sta::find_timing_cmd 1
  with_output_to_variable slews {report_check_types -max_slew -violators}
  return [dict create setup [expr {1e12 * [sta::worst_slack_cmd max]}] tns [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    hold [expr {1e12 * [sta::worst_slack_cmd min]}] slews [regexp -all -line {VIOLATED} $slews]]
}

proc describe {label values} {
  format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d slew violations" $label \
    [dict get $values setup] [dict get $values tns] [dict get $values hold] [dict get $values slews]
}

set before [figures]
puts "swap: [describe routed $before]"

# CANDIDATES
# Only the threshold flavour changes. The three flavours of a cell share
# their size, pins and blockages and differ only in the implant layer, so
# every routed wire still meets its pin and the extraction stays true.
set faster {R L L SL}
set hold_floor [expr {min($cts_hold_margin, 0.0 + [dict get $before hold])}]

proc flavour_step {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return {}
  }
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set name $stem[dict get $::faster $flavour]
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return {}
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return {}
  }
  return $name
}

# Hold slack of every output of a cell, with the scan ports free as in the
# ECO stage's hold repair
proc output_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SWAPS
# Each round moves every cell on a failing path, and every driver of a net
# over its slew limit, one flavour faster
set swapped {}
foreach round {1 2 3 4} {
  sta::find_timing_cmd 1
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL"} {
        dict set candidates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "NULL"} {
          dict set candidates [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }

  # The hold slack before a cell's first swap is taken with the scan ports
  # free, as the check after the swaps
  unset_case_analysis [get_ports {scan_en test_mode}]
  sta::find_timing_cmd 1
  set moves {}
  dict for {name inst} $candidates {
    set target [flavour_step $inst]
    if {$target eq ""} continue
    if {![dict exists $swapped $name]} {
      dict set swapped $name [list [[$inst getMaster] getName] [$inst getLocation] [output_hold $inst]]
    }
    dict set moves $name $target
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  dict for {name target} $moves {
    replace_cell [get_cells $name] $target
  }
  puts "swap: round $round moved [dict size $moves] cells faster, [describe now [figures]]"
  if {![dict size $moves]} break
}

# HOLD
# A swapped cell whose outputs lost hold slack below the ECO stage's margin
# (or below the routed database's worst, where that is lower) goes back one
# flavour at a time
unset_case_analysis [get_ports {scan_en test_mode}]
set reverted 0
foreach pass {1 2 3 4 5 6} {
  sta::find_timing_cmd 1
  set slower {}
  dict for {name record} $swapped {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [lindex $record 0]} continue
    if {[output_hold $inst] < min($hold_floor, [lindex $record 2])} {
      regexp {^(.+_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem flavour
      dict set slower $name $stem[expr {$flavour eq "SL" ? "L" : "R"}]
    }
  }
  dict for {name master} $slower {
    replace_cell [get_cells $name] $master
  }
  incr reverted [dict size $slower]
  if {![dict size $slower]} break
}
sta::find_timing_cmd 1
set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CHECKS
# No cell may have moved, and none may be new
set changed 0
set flavours {R 0 L 0 SL 0}
dict for {name record} $swapped {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $record 1]} {
    error "swap: $name moved or vanished"
  }
  if {[[$inst getMaster] getName] ne [lindex $record 0]} {
    incr changed
    regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    dict incr flavours $flavour
  }
}

# JUDGEMENT
# The swapped database is kept only if it is no worse than the ECO stage's
# in setup, total negative slack, hold and slew
set after [figures]
puts "swap: [describe swapped $after]"
puts "swap: hold with the scan ports free [format %.1f $hold_after] ps"
set keep [expr {[dict get $after setup] >= [dict get $before setup]
  && [dict get $after tns] >= [dict get $before tns]
  && [dict get $after hold] >= min($hold_floor, [dict get $before hold])
  && [dict get $after slews] <= [dict get $before slews]}]

# REPORTS
set stream [open $::env(FLOW_REPORTS)/swap.txt w]
puts $stream "cells swapped: $changed (to L [dict get $flavours L], to SL [dict get $flavours SL]), $reverted steps taken back for hold"
puts $stream [describe routed $before]
puts $stream [describe swapped $after]
puts $stream [format "hold with the scan ports free: %.1f ps (floor %.1f ps)" $hold_after $hold_floor]
puts $stream [expr {$keep ? "kept: the swapped database" : "kept: the ECO database, unchanged"}]
close $stream
if {$keep} {
  write_db $::env(FLOW_OUT)
} else {
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
}
