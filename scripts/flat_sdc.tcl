# Sourced by scripts/flat_timing.tcl

namespace eval flat {
  variable record ""
  variable reason ""
  variable source ""
  variable problems {}
  variable held {}
  variable global_derates {}
  variable counts {}
  variable instances {}
}

proc flat::note {kind} {
  variable counts
  dict incr counts $kind
}

proc flat::problem {text} {
  variable problems
  lappend problems $text
}

proc flat::names {objects} {
  lmap object $objects {
    if {[catch {sta::object_type $object} type]} {
      set object
    } elseif {$type eq "Clock" || $type eq "LibertyCell"} {
      get_name $object
    } else {
      get_full_name $object
    }
  }
}

# Writes one translated command, with its reason, to the record
proc flat::write {scope words} {
  variable record
  variable reason
  variable source
  set printed [lmap word $words {
    if {[llength $word] > 1 || [string match _*_p_* $word]} {
      set names [names $word]
      if {[llength $names] > 8} {
        format "{%s ... (%d objects)}" [join [lrange $names 0 3] " "] [llength $names]
      } else {
        list $names
      }
    } else {
      set word
    }
  }]
  puts $record "# $source[expr {$scope eq "" ? "" : " in $scope"}]"
  foreach line [split [string trimright $reason \n] \n] {
    if {$line ne ""} { puts $record $line }
  }
  puts $record "[join $printed " "]\n"
}

# QUERIES
# At the top every query stands as written. In a slice, names take the
# instance's prefix and the slice's ports become the instance's pins.
proc flat::query {scope command args} {
  if {$scope eq ""} {
    return [uplevel #0 [list $command {*}$args]]
  }
  set options {}
  set patterns {}
  set direction ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet - -hierarchical { lappend options $word }
      -filter { lappend options $word [lindex $args [incr i]] }
      -of_objects { error "flat timing: $command -of_objects in the slice SDC cannot be translated" }
      default { lappend patterns {*}$word }
    }
  }
  switch -- $command {
    all_inputs { return [get_pins -quiet -filter "direction == input" $scope/*] }
    all_outputs { return [get_pins -quiet -filter "direction == output" $scope/*] }
    get_ports { set command get_pins }
  }
  return [$command {*}$options [lmap pattern $patterns { format %s/%s $scope $pattern }]]
}

proc flat::pass {command args} {
  return [uplevel #0 [list $command {*}$args]]
}

# BOUNDARY
# Clocks, port delays, drivers and loads of a slice describe its boundary,
# which the flat design replaces with the top's own logic and wires
proc flat::boundary {scope command args} {
  if {$scope eq ""} {
    return [uplevel #0 [list $command {*}$args]]
  }
  note "$command replaced by the joined netlists"
}

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the slices are timing views.
# The slices' registers would otherwise move the reference.
proc flat::at_mean_arrival {scope clock} {
  if {$scope ne ""} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set pins {}
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $::flat::instances [lindex [split $name /] 0]] >= 0} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {![string match asap7sc7p5t* [get_name [get_property [get_lib_cells -of_objects $cell] library]]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    lappend pins $pin
    lappend times [expr {($late + $early) / 2}]
  }
  if {![llength $pins]} {
    problem "no register of the top is clocked by $clock"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best 0
  foreach time $times index [lsearch -all $times *] {
    if {abs($time - $mean) < abs([lindex $times $best] - $mean)} { set best $index }
  }
  set pin [lindex $pins $best]
  puts [format "  %s: mean arrival %.1f ps over %d of the top's registers, reference %s at %.1f ps" \
    $clock $mean [llength $pins] [get_full_name $pin] [lindex $times $best]]
  return [list -clock $clock -reference_pin $pin]
}

# The sign-off command's file that defines at_mean_arrival is read once, before the levels
proc flat::source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "flat timing: an SDC sources $file, which cannot be translated"
  }
}

# EXCEPTIONS
# A slice pin cannot end or start a flat path, so an exception that names
# one in -from or -to names it in -through instead, which matches the same
# paths. The slice's own exceptions take the instance's prefix.
proc flat::exception {scope command args} {
  set from {}
  set to {}
  set through {}
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from { lappend from [lindex $args [incr i]] }
      -to { lappend to [lindex $args [incr i]] }
      -through { lappend through [lindex $args [incr i]] }
      -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        set objects [lindex $args [incr i]]
        if {[hierarchical $objects] || $scope ne ""} {
          error "flat timing: $command $word on [lindex [names $objects] 0] cannot be translated"
        }
        lappend rest $word $objects
      }
      -comment { lappend rest $word [lindex $args [incr i]] }
      default { lappend rest $word }
    }
  }
  set words [list $command {*}$rest]
  foreach objects $from {
    if {[hierarchical $objects]} {
      set through [linsert $through 0 $objects]
    } else {
      lappend words -from $objects
    }
  }
  foreach objects $through {
    lappend words -through $objects
  }
  foreach objects $to {
    if {[hierarchical $objects]} {
      lappend words -through $objects
    } else {
      lappend words -to $objects
    }
  }
  uplevel #0 $words
  write $scope $words
  note "$command applied"
}

# Slice pins of a -from or -to are all hierarchical, or none is
proc flat::hierarchical {objects} {
  set kinds {}
  foreach object $objects {
    set inner [expr {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]}]
    dict set kinds $inner 1
  }
  if {[dict size $kinds] > 1} {
    error "flat timing: [lindex [names $objects] 0] and others mix slice pins with other objects"
  }
  return [expr {[dict exists $kinds 1]}]
}

# CASE ANALYSIS
# A slice was timed with some of its pins held. In the flat design the top
# must hold them at the same value, which is checked once timed.
proc flat::case {scope value objects} {
  variable held
  if {$scope eq ""} {
    set_case_analysis $value $objects
    write $scope [list set_case_analysis $value $objects]
    note "set_case_analysis applied"
    return
  }
  foreach pin $objects {
    lappend held [list [get_full_name $pin] $value]
  }
  note "set_case_analysis checked against the top"
}

proc flat::check_held {} {
  variable held
  foreach item $held {
    lassign $item name value
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    set wrong [lmap pin $loads { if {[sta::pin_sim_logic_value $pin] eq $value} continue; get_full_name $pin }]
    if {[llength $wrong]} {
      problem "the slice SDC holds $name at $value, but [lindex $wrong 0] and [expr {[llength $wrong] - 1}] more loads are not"
    }
  }
  return [llength $held]
}

# DERATES
# Library cell derates hold for every instance of the cell. A level's
# derates without objects must agree with the top's.
proc flat::derate {scope args} {
  variable global_derates
  set objects [lsearch -inline -glob $args _*_p_*]
  if {$objects eq ""} {
    set key [lsort $args]
    if {$scope eq ""} {
      dict set global_derates $key 1
      set_timing_derate {*}$args
      write $scope [list set_timing_derate {*}$args]
    } elseif {![dict exists $global_derates $key]} {
      problem "the slice's derate [join $args] is not the top's"
    }
    note "set_timing_derate checked or applied"
    return
  }
  set_timing_derate {*}$args
  write $scope [list set_timing_derate {*}$args]
  note "set_timing_derate applied"
}

proc flat::unknown {scope args} {
  error "flat timing: [lindex $args 0] in $::flat::source cannot be translated"
}

# READING
# Each level's SDC is read command by command in an interpreter of its own,
# whose SDC commands are translated to the flat hierarchy and applied here.
# The comment lines just above a command, or above the group it belongs to,
# are its reason.
proc flat::read_level {file scope} {
  variable reason
  variable source
  set source [file tail $file]
  set interpreter [interp create]
  foreach command {get_ports get_pins get_cells get_nets all_inputs all_outputs} {
    interp alias $interpreter $command {} ::flat::query $scope $command
  }
  foreach command {get_clocks all_clocks get_lib_cells} {
    interp alias $interpreter $command {} ::flat::pass $command
  }
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load} {
    interp alias $interpreter $command {} ::flat::boundary $scope $command
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    interp alias $interpreter $command {} ::flat::exception $scope $command
  }
  interp alias $interpreter set_case_analysis {} ::flat::case $scope
  interp alias $interpreter set_timing_derate {} ::flat::derate $scope
  interp alias $interpreter at_mean_arrival {} ::flat::at_mean_arrival $scope
  interp alias $interpreter source {} ::flat::source
  interp alias $interpreter unknown {} ::flat::unknown $scope

  set stream [open $file]
  set command ""
  set reason ""
  set after_command 0
  while {[gets $stream line] >= 0} {
    if {$command eq "" && [regexp {^\s*#} $line]} {
      if {$after_command} { set reason "" }
      append reason $line \n
      set after_command 0
      continue
    }
    if {$command eq "" && [string trim $line] eq ""} {
      set reason ""
      set after_command 0
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    interp eval $interpreter $command
    set command ""
    set after_command 1
  }
  close $stream
  interp delete $interpreter
}
