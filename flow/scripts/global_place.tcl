source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# GLOBAL PLACEMENT
# A first pass without the pins gives the logic a place, the pins then move
# next to their cells within their edges, and the second pass places again.
global_placement -skip_io -density $place_density
source $::env(FLOW_CONFIG)/pins.tcl
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
set scan_step stitch
source $::env(FLOW_SCRIPTS)/scan.tcl

write_db $::env(FLOW_OUT)
