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

# CLOCK TREE
# SLVT buffers keep the insertion under the plan's 250 ps at the slow corner
set cts_root_gates {u_root_gate.u_cell core_clk}
set cts_root_gate_master ICGx5_ASAP7_75t_SL
set cts_gate_flavour SL
set cts_macro_clock_pins {clk}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_hold_margin 15          ;# ps, for the flat top's extra hold

# ROUTING STAGES
# Thirty extra global-route iterations took 32 minutes and left 1,185 overflow.
# The first detailed-route iteration took 2 h 36 min on eight threads and
# left 237,013 violations (run 38), so this pass stops after it (the router
# counts from 0) and the ECO stage passes the database on.
set route_congestion_iterations 15
# The global router leaves a quarter of each layer's tracks free, the
# platform's own figure. At full capacity run 35's route ended without
# overflow and its detailed route still left 237,013 violations (run 38).
set route_layer_adjustment 0.25
set route_repair 0
set route_end_iteration 0
set eco_repair 0
