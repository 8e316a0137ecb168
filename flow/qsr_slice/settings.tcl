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
# Only the slow delay buffers that balance the leaves, where delay is
# wanted, are RVT.
set cts_root_gates {u_root_gate.u_cell core_clk}
set cts_root_gate_master ICGx5_ASAP7_75t_SL
set cts_gate_flavour SL
set cts_gate_copy_sinks 20      ;# flops on one gate copy, for 60 ps of slew
# A copy's flops lie within this width and height together. By count alone a
# copy of the request gate drove 20 select flops over 34 fF of wire, with
# 172 ps of slew (run 102).
set cts_gate_copy_span 30       ;# um
set cts_gate_copy_master ICGx4_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_hold_margin 15          ;# ps, for the flat top's extra hold
# The enable of a copied gate runs to every copy, and unbuffered the enables
# of the input lane gates reached 393 ps of slew at their 13 copies (run 102)
set cts_repair_design 1
set cts_trunk_pitch 20          ;# um, the side of a leaf buffer's square
set cts_trunk_repeat 60         ;# um, the longest segment of a spine
set cts_trunk_driver BUFx24_ASAP7_75t_SL
set cts_trunk_tap BUFx24_ASAP7_75t_SL
set cts_trunk_leaf BUFx12f_ASAP7_75t_SL
set cts_trunk_leaf_loads 30     ;# flops
set cts_trunk_leaf_gates 8      ;# gate copies, whose clock pins take 2.2 fF each
set cts_balance_buffers {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL} ;# slow, then fast
# Clock nets route from M4 up at global route. On M5 and M6 alone the taps'
# and leaves' horizontal wires took M6, which overflowed by 115 (run 92).
set clock_min_layer M4

# ROUTING STAGES
# Run 49's global route without repair read -336.1 ps and slews up to 654 ps
# on the routed parasitics, so this level repairs after global route; its 63
# overflow leaves the incremental route little to do. Run 47 routed a 45%
# slice to 4 violations in 30 iterations, most of them short.
set route_congestion_iterations 30
# The global router leaves a quarter of each layer's tracks free, the
# platform's own figure. At full capacity run 35's route ended without
# overflow and its detailed route still left 237,013 violations (run 38).
set route_layer_adjustment 0.25
set route_repair 1
set route_end_iteration 30
set eco_repair 1
