proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

foreach name {POWER_LIBS POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_SDC POWER_IDLE POWER_SAVE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit_pct 15.0
set min_annotated_pct 90.0

# LIBRARIES AND NETLISTS
foreach library $::env(POWER_LIBS) {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
foreach netlist [list $::env(POWER_SLICE_NETLIST) $::env(POWER_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  read_verilog $netlist
}
if {![link_design qsr_top]} {
  fail "qsr_top does not link"
}
read_sdc $::env(POWER_SDC)
set scene [sta::cmd_scene]

# LEAF INSTANCES
# Every leaf of the top and of the four slices, with the slice or top it
# sits in. A slice that did not link stays a leaf without a Liberty cell.
proc collect_leaves {instance block} {
  set children [$instance child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[$child is_leaf]} {
      lappend ::leaves($block) $child
    } elseif {[get_name [$child cell]] eq "qsr_slice"} {
      collect_leaves $child [get_name $child]
    } else {
      collect_leaves $child $block
    }
  }
  $children finish
}

set blocks {qsr_top u_slice0 u_slice1 u_slice2 u_slice3}
foreach block $blocks {
  set leaves($block) {}
}
collect_leaves [sta::top_instance] qsr_top
if {[lsort [array names leaves]] ne [lsort $blocks]} {
  fail "slices found: [lsort [array names leaves]]"
}
set leaf_count 0
foreach block $blocks {
  set count [llength $leaves($block)]
  if {$count == 0} {
    fail "no leaf instances in $block"
  }
  puts [format "leaf instances %-9s %7d" $block $count]
  incr leaf_count $count
}
puts [format "leaf instances %-9s %7d" total $leaf_count]

# ACTIVITY
# Each file holds one window as lines of net path, time high and toggle
# count, taken from the gate-level run of the workload. Pins get the
# activity of their net, clock pins included, so gated clocks count.
proc read_activity {path} {
  if {[catch {open $path} stream]} {
    fail "cannot read $path"
  }
  set duration 0
  set nets [dict create]
  while {[gets $stream line] >= 0} {
    if {[scan $line "%s %d %d" name high toggles] != 3} {
      if {[scan $line "duration %d" duration] == 1} {
        continue
      }
      close $stream
      fail "$path: unparsed line '$line'"
    }
    dict set nets $name [list $high $toggles]
  }
  close $stream
  if {$duration <= 0 || [dict size $nets] == 0} {
    fail "$path holds no activity"
  }
  return [list $duration $nets]
}

proc annotate {path} {
  lassign [read_activity $path] duration nets
  set annotated 0
  set missing 0
  set examples {}
  foreach block $::blocks {
    foreach instance $::leaves($block) {
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd]} {
          continue
        }
        set net [$pin net]
        if {$net eq "NULL"} {
          continue
        }
        set name [string map {\\ {}} [get_full_name $net]]
        if {[dict exists $nets $name]} {
          lassign [dict get $nets $name] high toggles
          # Density in transitions a second, from a duration in ps
          sta::set_power_pin_activity $pin [expr {$toggles * 1e12 / $duration}] [expr {double($high) / $duration}]
          incr annotated
        } else {
          sta::unset_power_pin_activity $pin
          incr missing
          if {[llength $examples] < 5} {
            lappend examples $name
          }
        }
      }
      $pins finish
    }
  }
  set share [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
  puts [format "%s: %d of %d pins annotated (%.1f%%) over %.0f ns" [file tail $path] $annotated \
    [expr {$annotated + $missing}] $share [expr {$duration / 1000.0}]]
  if {$missing > 0} {
    puts "  no activity for nets such as: [join $examples {, }]"
  }
  if {$share < $::min_annotated_pct} {
    fail "[file tail $path] annotates only [format %.1f $share]% of the pins"
  }
}

# POWER BY BLOCK AND KIND
# Kinds: clock gates, flops and latches, clock buffers of a built tree, and
# the rest. Macros and cells without a Liberty view or a connection (taps,
# fill) are left out of every sum.
proc kind_of {instance} {
  set cell [get_name [$instance cell]]
  if {[$instance liberty_cell] eq "NULL"} {
    set pins [$instance pin_iterator]
    set connected 0
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        set connected 1
      }
    }
    $pins finish
    return [expr {$connected ? "none" : "physical"}]
  }
  switch -glob -- $cell {
    fakeram* - fakeregfile* {return macro}
    ICG* {return clock_gate}
    DFF* - SDF* - DHL* - DLL* - ASYNC_DFF* {return flop}
  }
  if {[string match clk* [get_name $instance]]} {
    return clock_buffer
  }
  return logic
}

set kinds {clock_gate clock_buffer flop logic}

# Register group of a named cell, two levels deep with bit indices folded.
# Cells that synthesis numbered are lumped per block, and so is a clock tree.
proc unit_of {block instance} {
  set name [string map {\\ {}} [get_name $instance]]
  if {[string match clk* $name]} {
    return "$block/(clock tree)"
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return "$block/(numbered cells)"
  }
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return "$block/[join [lrange [split $name .] 0 1] .]"
}

proc measure {window} {
  set report [open $::env(POWER_OUT)/$window.power.txt w]
  puts $report [format "%-9s %-12s %8s %10s %10s %10s %10s" block kind cells internal_mw switching_mw leakage_mw total_mw]
  set total 0.0
  set units [dict create]
  foreach block $::blocks {
    foreach kind $::kinds {
      set sum($kind) {0 0.0 0.0 0.0 0.0}
    }
    foreach instance $::leaves($block) {
      set kind [kind_of $instance]
      if {$kind eq "macro" || $kind eq "physical"} {
        continue
      }
      if {$kind eq "none"} {
        fail "[get_full_name $instance] has no Liberty cell"
      }
      lassign [sta::instance_power $instance $::scene] internal switching leakage all
      lassign $sum($kind) cells sum_internal sum_switching sum_leakage sum_all
      set sum($kind) [list [incr cells] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [expr {$sum_all + $all}]]
      set unit [unit_of $block $instance]
      if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0}
      }
      lassign [dict get $units $unit] cells unit_all
      dict set units $unit [list [incr cells] [expr {$unit_all + $all}]]
    }
    foreach kind $::kinds {
      lassign $sum($kind) cells internal switching leakage all
      puts $report [format "%-9s %-12s %8d %10.4f %10.4f %10.4f %10.4f" $block $kind $cells \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
      set total [expr {$total + $all}]
    }
  }
  close $report

  set ranked {}
  dict for {unit figures} $units {
    lappend ranked [list $unit {*}$figures]
  }
  set report [open $::env(POWER_OUT)/$window.units.txt w]
  puts $report [format "%-48s %8s %10s" group cells total_mw]
  foreach row [lsort -real -decreasing -index 2 $ranked] {
    lassign $row unit cells all
    puts $report [format "%-48s %8d %10.4f" $unit $cells [expr {$all * 1e3}]]
  }
  close $report
  return [expr {$total * 1e3}]
}

# WINDOWS
foreach window {idle save} variable {POWER_IDLE POWER_SAVE} {
  annotate $::env($variable)
  report_activity_annotation
  report_power > $::env(POWER_OUT)/$window.report_power.txt
  set power($window) [measure $window]
  if {!($power($window) > 0.0)} {
    fail "no standard-cell power in the $window window"
  }
  puts [format "%s standard-cell power %.3f mW" $window $power($window)]
}

# Largest groups in the idle window, for the case that it misses
set stream [open $::env(POWER_OUT)/idle.units.txt]
puts "idle power by group (largest first):"
for {set line 0} {$line < 12 && [gets $stream text] >= 0} {incr line} {
  puts "  $text"
}
close $stream

# RESULT
set ratio [expr {100.0 * $power(idle) / $power(save)}]
puts [format "FIGURE idle_power_mw %.3f" $power(idle)]
puts [format "FIGURE save_power_mw %.3f" $power(save)]
puts [format "FIGURE idle_to_save_pct %.2f" $ratio]
if {$ratio > $limit_pct} {
  puts [format "IDLE POWER FAIL: idle is %.2f%% of full-rate save, above %.0f%%" $ratio $limit_pct]
  exit 1
}
puts [format "IDLE POWER PASS: idle is %.2f%% of full-rate save, within %.0f%%" $ratio $limit_pct]
