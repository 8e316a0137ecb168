# LIBRARIES
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FLOW_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed slice is timed on its extracted parasitics
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
}

# CONSTRAINTS
# write_timing_model counts a clock pin's driving cell into every arc, so the
# views are written with the clock pins undriven
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set clock_pins [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set driven [lmap port $ports {expr {[get_full_name $port] in $clock_pins ? [continue] : $port}}]
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $driven
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# VIEWS
set_propagated_clock [all_clocks]
if {![info exists ::env(FLOW_SPEF)]} {
  estimate_parasitics -placement
}
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(FLOW_VIEW) -cell_name $name $::env(FLOW_OUT)
if {$::env(FLOW_VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_OUT)]/$name.lef
}
