# FLOORPLAN
# The plan's 54% does not route with signals to M6 (runs 33 to 35, 39, 43);
# 45% with the density below routed to 4 violations (run 47) and left 63
# global-route overflow (run 49). The miss is listed as slice_utilisation.
set utilisation 0.45
set aspect 1.5                  ;# core height over width
set core_margin 2.16            ;# um, a multiple of the row (0.27) and M4 (0.048) pitches
set macro_halo 2.16             ;# um of free rows beside the macros' pin edge

# ROUTING
set min_layer M2
set max_layer M6

# PLACEMENT
# The global placer packs cells to this density whatever the utilisation: at
# 0.60 and 45% it left the slice's south empty (runs 44, 45), at 0.50 it fills
# the core (run 49)
set place_density 0.50
set place_timing_driven 1
set place_repair 1
set place_displacement {27 27}  ;# um, the legaliser's own default of 500 sites and 100 rows

# SCAN
set scan_first_port 0
set scan_chains {core_clk 4}
set scan_enable_tile 8.64       ;# um, a square that holds about 30 SE pins
# The slice's reset comes from the top's synchronised register
set asynchronous_inputs {}

# The macro column is 4 x 21.6 um of context bank and 42 um of descriptor
# store, with a gap under each of the four upper macros
set macro_stack_gap 2.16        ;# um, one step of the macros' origin grid
set min_core_height 137.04

# CLOCK TREE
# The gates and buffers are SLVT against the plan's RVT, because the slice
# misses its 250 ps insertion at the slow corner even with them (runs 91, 92).
# Only the ungated branch's delay chain, where delay is wanted, is RVT.
set cts_root_gates {u_root_gate.u_cell core_clk}
set cts_root_gate_master ICGx5_ASAP7_75t_SL
set cts_gate_flavour SL
set cts_macro_clock_pins {clk}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_macro_hop 100           ;# um, above the longest macro feed (90 um)
set cts_hold_margin 15          ;# ps, for the flat top's extra hold
# The builder's tree under the root gate and on the ungated branch is
# replaced by the trunk, so its clustering of the 377 gates under the root
# gate (ten to a buffer within 40 um, run 66) no longer reaches the
# database. It still builds the tree below each unit gate.
set cts_options {-macro_clustering_size 10 -macro_clustering_max_diameter 40 -delay_buffer_derate 0 -dont_use_dummy_load}
set cts_trunk_pitch 20          ;# um, the side of a leaf buffer's square
set cts_trunk_driver BUFx24_ASAP7_75t_SL
set cts_trunk_tap BUFx12f_ASAP7_75t_SL
set cts_trunk_leaf BUFx8_ASAP7_75t_SL
set cts_trunk_leaf_loads 30     ;# sinks, for 60 ps of slew at a BUFx8
set cts_register_delay 2        ;# buffers, about a unit gate and its first buffer
set cts_balance_buffer BUFx4_ASAP7_75t_R
# Clock nets route on M5 and M6 from global route on, as the tree's estimate
# assumes (set_wire_rc -clock -layer M5)
set clock_min_layer M5

# ROUTING STAGES
# Run 49's global route without repair read -336.1 ps and slews up to 654 ps
# on the routed parasitics, so this level repairs after global route; its 63
# overflow leaves the incremental route little to do. Run 47 routed a 45%
# slice to 4 violations in 30 iterations, most of them short.
set route_congestion_iterations 15
# The global router leaves a quarter of each layer's tracks free, the
# platform's own figure. At full capacity run 35's route ended without
# overflow and its detailed route still left 237,013 violations (run 38).
set route_layer_adjustment 0.25
set route_repair 1
set route_end_iteration 30
set eco_repair 1
