# LIBRARIES
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FLOW_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The routed slice is timed on its extracted parasitics, read before the SDC
# because the port budgets count from the registers' mean clock arrival
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The views are written without driving cells. write_timing_model counts a
# port's driving cell into every arc from or through that port, and at the
# top the slice's pins are driven by the top's own cells and wires, which the
# top times.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# VIEWS
set_propagated_clock [all_clocks]
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(FLOW_VIEW) -cell_name $name $::env(FLOW_OUT)
if {$::env(FLOW_VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_OUT)]/$name.lef
}
