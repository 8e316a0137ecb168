# FLOORPLAN
set utilisation 0.54
set aspect 1.5                  ;# core height over width
set core_margin 2.16            ;# um, a multiple of the row (0.27) and M4 (0.048) pitches
set macro_halo 2.16             ;# um of free rows beside the macros' pin edge

# ROUTING
set min_layer M2
set max_layer M6

# PLACEMENT
set place_density 0.60
set place_timing_driven 1
set place_repair 1
set place_displacement {27 27}  ;# um, the legaliser's own default of 500 sites and 100 rows

# SCAN
set scan_first_port 0
set scan_chains {core_clk 4}
set scan_enable_tile 8.64       ;# um, a square that holds about 30 SE pins
# The slice's reset comes from the top's synchronised register
set asynchronous_inputs {}

# The macro column is 4 x 21.6 um of context bank and 42 um of descriptor store
set min_core_height 128.4
