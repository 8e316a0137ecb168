# Run by scripts/check_targets.py, one level and corner a session:
# openroad -exit -no_init -threads 2 scripts/check_clocks.tcl

proc step {name} {
  puts [format "STEP %s %d" $name [expr {[clock seconds] - $::started}]]
}
set started [clock seconds]

# LIBRARIES
suppress_message STA 1212
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCKS_ODB)
step read_db

# PARASITICS
# The SPEF's divider is taken from the file, since a flat layout may have
# written names with slashes in them
set spef $::env(CLOCKS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
step read_spef

# An unread input has no wire to extract, so only drivers with loads count.
# Names are looked up exactly: as patterns, their brackets would make every
# lookup a search of the whole design.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "PARASITICS unknown driver $name"
    incr loaded
    continue
  }
  if {[get_property $pin is_port]} {
    set net [sta::find_net $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr loaded
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "PARASITICS unannotated $loaded partially $partial"
step annotation

# CONSTRAINTS
# Port delays count from the mean arrival of the built tree only once this is set
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
step read_sdc

# INSERTION
# Flops only: macros and hardened blocks have clock pins of their own, which
# the tree balances apart
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set source [get_property [get_property $clock sources] arrival_max_rise]
  if {$source eq ""} { set source 0 }
  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK %s flops %d min %.2f mean %.2f max %.2f" [get_name $clock] [llength $arrivals] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $source}] [expr {$mean - $source}] [expr {[tcl::mathfunc::max {*}$arrivals] - $source}]]
  } else {
    puts "CLOCK [get_name $clock] flops 0"
  }
}
step insertion

# GATE ENABLES
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set enables [get_pins -quiet -of_objects $gates -filter "direction == input && name == ENA"]
set worst ""
if {[llength $enables]} {
  foreach end [find_timing_paths -path_delay max -to $enables -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}
puts "GATES [llength $gates] setup [expr {$worst eq "" ? "none" : $worst}]"
step gates
