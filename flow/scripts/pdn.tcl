source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(FLOW_CONFIG)/grid.tcl
pdngen

# Every supply pin must be on its net and every net must reach the grid
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(FLOW_OUT)
