# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_IN)

# PARASITICS
# Read before the SDC, because each port delay takes as its reference the
# register nearest the mean clock arrival on the extracted clock wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# CONSTRAINTS
# The mode's SDC is written back with its reference pins resolved, so that it
# can be read without the sign-off command's at_mean_arrival
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
if {[regexp {WARNING STA-[0-9]+[^\n]*} $sdc_log warning]} {
  error "constraints: $::env(FLOW_SDC): $warning"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLOW_OUT)
