proc fail {message} {
  puts "IR ESTIMATE FAIL: $message"
  exit 1
}

foreach name {IR_LIBS IR_ACTIVITY IR_DATABASE IR_DIR IR_NET PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set net_name $::env(IR_NET)
set sources $::env(IR_DIR)/$net_name.vsrc
foreach file [list $::env(IR_DATABASE) $sources $::env(IR_DIR)/power.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES AND DATABASE
foreach library $::env(IR_LIBS) {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "$::env(IR_DATABASE) has no net $net_name"
}

# CLOCKS AND PARASITICS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The sign-off's power check writes the workload's activity of each pin by
# name (a Tcl file that fills ::so::activity and sets it). Sourced here, it
# sets the pins that kept their names, and OpenSTA propagates the rest.
if {![file readable $::env(IR_ACTIVITY)]} {
  fail "cannot read $::env(IR_ACTIVITY)"
}
namespace eval ::so {}
source $::env(IR_ACTIVITY)
set pins 0
set matched 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    incr matched
  }
}
puts "activity: $matched of $pins pins by name from $::env(IR_ACTIVITY)"

# RESISTANCE
# The kit gives M8, M9 and V9 none. The sign-off's ir check takes M7's sheet
# resistance for M8 and M9 and V8's for V9, whatever set_layer_rc says, so the
# estimate does the same.
set m7 [[$tech findLayer M7] getResistance]
set v8 [[$tech findLayer V8] getResistance]
foreach {layer value} [list M8 $m7 M9 $m7 V9 $v8] {
  set layer [$tech findLayer $layer]
  if {$layer ne "NULL" && [$layer getResistance] == 0} {
    $layer setResistance $value
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "resistance %-3s %.4g" [$layer getName] [$layer getResistance]]
  }
}

# POWER
# Cells take OpenSTA's power at the typical corner with its default
# activity. A macro adds its figure from the configuration to its Liberty
# power, and a hardened block counts with its own run's power.
source $::env(IR_DIR)/power.tcl
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
set macro_total 0.0
set listed [open $::env(IR_DIR)/$net_name.macros.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set cell [$master getName]
  set name [$inst getName]
  if {[dict exists $block_mw $cell]} {
    set watts [expr {[dict get $block_mw $cell] / 1000.0}]
  } elseif {[dict exists $macro_mw $cell]} {
    set liberty [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    set watts [expr {$liberty + [dict get $macro_mw $cell] / 1000.0}]
  } else {
    fail "$name ($cell) has no power figure"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  puts $listed [string map {\\ {}} $name]
  set macro_total [expr {$macro_total + $watts}]
  puts [format "macro %-45s %-18s %7.3f mW" $name $cell [expr {1000 * $watts}]]
}
close $listed
puts [format "macros and blocks %.2f mW" [expr {1000 * $macro_total}]]
report_power

# DROP
analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(IR_DIR)/$net_name.voltage.csv
puts "IR ESTIMATE DONE $net_name"
