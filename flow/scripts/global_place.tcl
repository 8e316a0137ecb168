source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# GLOBAL PLACEMENT
# A first pass without the pins gives the logic a place, the pins then move
# next to their cells within their edges, and the second pass places again.
global_placement -skip_io -density $place_density
set core [$block getCoreArea]
source $::env(FLOW_CONFIG)/pins.tcl
if {$place_timing_driven} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -routability_driven -density $place_density
}

# SCAN CHAINS
set scan_step stitch
source $::env(FLOW_SCRIPTS)/scan.tcl

# CHECKS
# Every endpoint must be constrained and every register clocked
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "global_place: check_setup is not clean"
}

write_db $::env(FLOW_OUT)
