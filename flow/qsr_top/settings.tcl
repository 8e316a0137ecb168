# FLOORPLAN
set utilisation 0.52            ;# over the core less the slices
set aspect 0.5                  ;# core height over width
# The row of slices sets the core's width and the 2 : 1 outline its height.
# The datapath stands in eight bit columns over the slices, so only the
# crossbar's share of the buses runs along the strip above them.
set core_margin 2.16            ;# um
set macro_halo 2.16             ;# um of free rows beside the macros
# Today's merge is a flat four-to-one select, so about 3,200 nets cross the
# strip's middle. With 0.864 um between slices (a 56.16 um strip) the placed
# top's global route overflowed by 345,891 (run 70). The widest channel
# under the specification's 12 um that keeps the slice origins on the
# 1.728 um period gives a strip of 73.44 um.
set channel 11.232              ;# um between slices, before the origins round up to the 1.728 um track period
set buffer_rows 3               ;# rows of port buffers under the slices

# ROUTING
set min_layer M2
set max_layer M7
# Clock nets route on M5 and above, which the tree's estimate assumes; on M2
# to M7 the macros' feeds took 50 to 77 ps a hop at global route (run 65)
set clock_min_layer M5

# PLACEMENT
# The global placer packs cells to this density whatever the utilisation: at
# 0.60 the strip's centre was full and its ends empty (run 46), and global
# route overflowed on M2 (run 48); the slice's overflow fell from 1,032 to 63
# when its density fell to 0.50 (runs 44, 49). At 0.32 the cells spread over
# the strip, but its global route overflowed as much as at 0.50 (run 55), since
# its overflow comes from the buses that run along the strip (aspect above).
set place_density 0.50
set place_timing_driven 0
# Synthesis built the trees of the wide selects and enables without places,
# so a buffer fed registers in columns at both ends of the strip, and 537
# nets across the strip's middle were such trees in run 73. The place stage
# removes them and buffers the nets again from the cells' places. Removed
# before global placement, with the anchors, the global placer diverged
# (run 74).
set remove_synthesis_buffers 1
set place_repair 1
# Nets of more than place_fanout_limit loads get a tree of buffers ahead of
# net repair, which buffers them as chains (flow/scripts/place.tcl)
set place_fanout_limit 24
set place_fanout_group 16
set place_fanout_buffer BUFx4f_ASAP7_75t_R
# Flops keep their size in net repair. With ideal clocks one clock gate drives
# the 4,979 stream flops across the strip, and every flop that repair_design
# resized made the estimator and the timer redo that whole clock net, about
# 1.3 s for each stream net. Net repair takes under a minute with the flops
# held, and timing repair may still size them.
set place_fixed_masters {SDF*}
# The slice pins carry no slew limit, so a net into a slice is not buffered
# for its length. The chain from scan_in on the west edge to the fourth slice
# ran 450 um unbuffered (1.29 ns slew, 427 ps of wire).
set place_max_wire_length 100   ;# um
# The AXI master's registers crowd the strip between the staging groups, and
# 1,077 of them found no site within 27 um
set place_displacement {60 60}  ;# um

# SCAN
# Bits 0 to 15 belong to the slices; the top's core chains follow, then APB
set scan_first_port 16
set scan_chains {core_clk 4 apb_clk 1}
set scan_enable_tile 8.64       ;# um, a square that holds about 30 SE pins
set asynchronous_inputs {core_rst_n apb_rst_n}

# MACROS
set msix_gap 6.48               ;# um between the MSI-X halves, for the first one's pins
# Room east of the MSI-X table for its own logic, ahead of staging lane 0
set staging_msix_gap 10.8       ;# um
set staging_upright_lanes {0 1 2 3 4 5 6 7}
# Lane 2's file stood where the most nets cross the strip, 2,005 of them,
# and held nearly all of run 115's 1,228 overflow
set staging_outer_lanes {2}

# The datapath's registers can be placed by name in their slice's stage or
# their bit column before global placement (guide.tcl). With the flat select
# this doubled the placed wire length (run 71). With the merge in pairs and
# columns it brought the save, restore, CRC and control nets across the
# strip's middle near what the RTL needs (2,428 in all), but laid in
# lane-pin order the stage registers sent half
# of each slice's beat along its own width, and the overflow doubled to
# 123,474 (run 76).
set guide_registers 0

# PINS
# Centre window of the north edge for the AXI address, response and control
# pins, wuser and ruser, and the doorbell and completion pins
set centre_pin_span 26.0        ;# um

# CLOCK TREE
# No root gate at the top. The slice pins are fed from the clock's root after
# the tree is built and clocked early by the insertion that the slice's view
# states, up to the slice's budget (DR-10).
set cts_root_gates {}
set cts_block_clock_pins {core_clk}
set cts_block_insertion_limit 250 ;# ps at the slow corner
# The stream gate drives 4,965 flops along the strip; it is copied for each
# stretch of about a bit column's width
set cts_gate_split_sinks 500
set cts_gate_span 60.0          ;# um
set cts_balance_levels 1
set cts_leaf_reach 25.0         ;# um from a leaf buffer to the middle of its registers
set cts_repair_design 1
set cts_gate_flavour SL
set cts_macro_clock_pins {clk wclk rclk}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_macro_hop 50            ;# um, longest clock wire ahead of a macro's buffer
set cts_macro_hop_delay 30      ;# ps for each repeater and the macro's own buffer
set cts_hold_margin 15          ;# ps

# ROUTING STAGES
# Each extra global-route iteration costs minutes
set route_congestion_iterations 8
# The global router leaves a quarter of each layer's tracks free, as in the
# slice. At full capacity run 52's route ended with 5 overflow, and the
# detailed route's first iteration then left 277,499 violations on M2 to M7
# (shorts and end-of-line spacing, the slice's pattern at full capacity in
# run 38) and was not converging.
set route_layer_adjustment 0.25
# Repair on global-route parasitics. Its progress line shows the worst
# endpoint, which stayed at a record router's gate enable that only the RTL
# can mend, while the total fell: on run 65's route it took 9 minutes on one
# thread from -295.4 to -96.0 ns (runs/top-clock-repair.rst).
set route_repair 1
set route_repair_hold 1
set route_end_iteration 30
set eco_repair 1
