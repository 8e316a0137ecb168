# Run as: sta -no_splash -threads 2 -exit scripts/flat_timing.tcl, with the FLAT_ variables set
# by scripts/flat_timing.sh

set corner $::env(FLAT_CORNER)
set failures {}

proc result {name measured limit ok} {
  puts [format "%-36s %12s %8s  %s" $name $measured $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} { lappend ::failures $name }
}

proc need {path} {
  if {![file readable $path]} { error "flat timing: cannot read $path" }
  return $path
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat timing: unreadable parasitic annotation report: $text"
  }
  return $count
}

# Every input is looked for before the long reads start
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP) $::env(FLAT_BLOCK) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SDC) \
                [lsearch -all -inline -not -exact [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)] none]] {
  need $path
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog [need $::env(FLAT_TOP)]
read_verilog [need $::env(FLAT_BLOCK)]
link_design $::env(FLAT_DESIGN)

# Taps and fill have no Liberty view and no pins, so they stay black boxes
# without harm. A black box with connected pins is an unlinked cell.
set unlinked {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr physical
  }
}
result unlinked_cells [llength $unlinked] 0 [expr {![llength $unlinked]}]
if {[llength $unlinked]} { puts "  such as [lrange $unlinked 0 4]" }
puts "  $physical cells without a view or pins (taps and fill) are left out"

set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  set found [get_cells -quiet $instance]
  if {![llength $found] || [get_property $found is_hierarchical] != 1} {
    result instance/$instance missing linked 0
  }
}
if {[llength $failures]} {
  puts "flat timing $corner: FAIL ([join $failures {, }]), nothing timed"
  exit 1
}

# PARASITICS
# Each level's SPEF is read into its own scope, and the count of drivers that
# it annotates shows that the names matched. A slice's port nets are looked up
# under the top's net that they join, so they do not count for the slice.
proc read_parasitics {label file path} {
  set before [unannotated]
  set nets [exec grep -c {^\*D_NET} [need $file]]
  if {$path ne ""} {
    set ports [exec awk {/^\*PORTS/ {inside = 1; next} /^\*D_NET/ {exit} /^\*[A-Z]/ {inside = 0} inside && NF {count++} END {print count + 0}} $file]
    set nets [expr {$nets - $ports}]
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
  set annotated [expr {$before - [unannotated]}]
  result spef/$label "$annotated/$nets" 99% [expr {$nets > 0 && $annotated >= 0.99 * $nets}]
}

set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
if {$top_spef eq "none" && $block_spef eq "none"} {
  puts "  no parasitics: wires are not timed"
} else {
  read_parasitics [file tail $::env(FLAT_TOP)] $top_spef ""
  foreach instance $instances {
    if {[llength [get_cells -quiet $instance]]} {
      read_parasitics $instance $block_spef $instance
    }
  }

  # An undriven or unread net has no wire to extract, so only drivers with
  # loads must be annotated
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  set unloaded 0
  set partly {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partially"} {
      lappend partly $name
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name } else { incr unloaded }
  }
  result unannotated_drivers [llength $loaded] 0 [expr {![llength $loaded]}]
  if {[llength $loaded]} { puts "  such as [lrange $loaded 0 4]" }
  puts "  $unloaded unannotated drivers have no load"
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  result partially_annotated_drivers $partial 0 [expr {$partial == 0}]
  if {$partial} { puts "  such as [lrange $partly 0 4]" }
}

# CONSTRAINTS
# The top's SDC and, for each slice instance, the slice's SDC are translated
# to the flat hierarchy (scripts/flat_sdc.tcl). What was applied is listed,
# with each exception's reason, beside the log.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] flat_sdc.tcl]
set flat::instances $instances
set flat::record [open $::env(FLAT_RECORD) w]
if {[catch {
  flat::read_level [need $::env(FLAT_SDC)] ""
  foreach instance $instances {
    flat::read_level [need $::env(FLAT_BLOCK_SDC)] $instance
  }
} message]} {
  close $flat::record
  puts "flat timing $corner: FAIL ($message), nothing timed"
  exit 1
}
close $flat::record
dict for {kind count} $flat::counts {
  puts [format "  %5d %s" $count $kind]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set held [flat::check_held]
result sdc_translation "[llength $flat::problems] problems" 0 [expr {![llength $flat::problems]}]
foreach problem $flat::problems {
  puts "  $problem"
}
puts "  $held slice pins held by the slice SDC, checked against the top"
result setup_slack/$corner "[ps $setup]ps" 0ps [expr {$setup >= 0}]
result hold_slack/$corner "[ps $hold]ps" 0ps [expr {$hold >= 0}]

set boundary [get_pins -quiet [lmap instance $instances { format %s/* $instance }]]
foreach {side name} {max boundary_setup_slack min boundary_hold_slack} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    result $name/$corner none 0ps 0
  } else {
    result $name/$corner "[format %.1f $worst]ps" 0ps [expr {$worst >= 0}]
  }
}

# CLOCK BALANCE
# Mean clock arrival at the flops of the top and of each slice; the top's tree
# is meant to clock each slice pin early by the slice's insertion delay.
set arrivals {}
set means {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
  set name [get_full_name $pin]
  set level top
  foreach instance $instances {
    if {[string match $instance/* $name]} { set level $instance }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { dict lappend arrivals $level $arrival }
}
foreach level [concat top $instances] {
  if {![dict exists $arrivals $level]} {
    result clock_arrival/$level/$corner none - 0
    continue
  }
  set values [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $level $mean
  puts [format "  clock arrival %-9s %6d flops  mean %8.1f ps  min %8.1f  max %8.1f" $level [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach instance $instances {
  if {[dict exists $means top] && [dict exists $means $instance]} {
    puts [format "  %s flops lag the top's by %.1f ps on average" $instance [expr {[dict get $means $instance] - [dict get $means top]}]]
  }
}

# PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded

if {[llength $failures]} {
  puts "flat timing $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing $corner: PASS"
