# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# DATABASE
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set_dont_use $::env(FLOW_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, so any warning stops the flow
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
if {[regexp {WARNING STA-[0-9]+[^\n]*} $sdc_log warning]} {
  error "constraints: $::env(FLOW_SDC): $warning"
}

# SUPPLY PINS
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "supply: [llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
  }
}

# CLOCK REPORTS
# Flops' late arrival at the slow corner, as the target check reads it, and
# the port registers' latency about the mean of every register's at each
# corner, as sign-off judges the port budgets
proc report_clock_arrivals {} {
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} continue
    puts [format "clock %s: %d flops at %.1f to %.1f ps, mean %.1f ps (late arrival, slow corner)" [get_name $clock] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }

  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  foreach {kind pins} [list registers [all_registers -clock_pins] gates [get_pins -quiet -of_objects $gates -filter "name == CLK"]] {
    set worst 0.0
    set worst_pin {}
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock slew at %s: worst %.1f ps at %s (slow corner)" $kind $worst $worst_pin]
  }

  # A path's objects last only until the next search
  set port_registers {}
  foreach {side ports end} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $side $ports -group_path_count 100000 -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [get_property $path $end]]
      if {$iterm ne "NULL"} {
        dict set port_registers [[$iterm getInst] getName] 1
      }
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
      set port [dict exists $port_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]
      dict for {corner time} $corners {
        dict lappend all $corner $time
        if {$port} {
          dict lappend ports $corner $time
        }
      }
    }
    dict for {corner times} $ports {
      set mean [expr {[tcl::mathop::+ {*}[dict get $all $corner]] / [llength [dict get $all $corner]]}]
      puts [format "clock %s at %s: %d port registers at %+.1f to %+.1f ps from the mean latency of %.1f ps" \
        $clock $corner [llength $times] [expr {([tcl::mathfunc::min {*}$times] - $mean) * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$times] - $mean) * 1e12}] [expr {$mean * 1e12}]]
    }
  }
}

# A gate copy must take its enable, test enable and clock from the same
# drivers as its original, through buffers only
proc unbuffered_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
proc report_gate_copies {} {
  set block [ord::get_db_block]
  set copies 0
  set differing {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_copy[0-9]+$} [$inst getName] -> name]} continue
    set original [$block findInst $name]
    incr copies
    foreach pin {CLK ENA SE} {
      if {$original eq "NULL" || [unbuffered_net [[$inst findITerm $pin] getNet]] ne [unbuffered_net [[$original findITerm $pin] getNet]]} {
        lappend differing "[$inst getName]/$pin"
      }
    }
  }
  puts "gate copies: $copies, [llength $differing] pins off their original's driver [lrange $differing 0 4]"
}

# CLOCK TRUNK
# The leaves of a level's own clock trunk (cts_trunk_pitch), which the tree
# stage balances and the global route balances again

# The trunk leaf above a register's clock pin, through its gate copy
proc leaf_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return NULL
}

# Each leaf's registers' mean late arrival, on the parasitics last estimated
proc leaf_arrivals {leaves} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set leaf [leaf_of [sta::sta_to_db_pin $pin]]
    if {[dict exists $leaves $leaf]} {
      dict lappend arrivals $leaf [get_property $pin arrival_max_rise]
    }
  }
  return [dict map {leaf times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The delay buffers ahead of a leaf, from the tap down
proc leaf_delays {leaf} {
  set delays {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match [$leaf getName]_delay* [[$driver getInst] getName]]} break
    set delays [linsert $delays 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $delays
}
