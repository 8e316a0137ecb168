# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# HOST BUS
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# DOORBELLS AND COMPLETIONS
set record_inputs [get_ports -filter "direction == input" {doorbell_* completion_*}]
set record_outputs [get_ports -filter "direction == output" {doorbell_* completion_*}]
set_input_delay {*}$core -max 550 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 550 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# CONTEXT PORTS
set context_inputs [get_ports -filter "direction == input" ctx*]
set context_outputs [get_ports -filter "direction == output" ctx*]
set_input_delay {*}$core -max 450 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_output_delay {*}$core -max 450 $context_outputs
set_output_delay {*}$core -min 0 $context_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" {apb_p*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 1800 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1800 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The chains idle in this mode, and their pins get 500 ps in their own clock
# so that no endpoint is left open. The flow puts the APB chain on bit 20 and
# the core chains on the others.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set scan_core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set scan_apb_inputs [get_ports {scan_in[20]}]
set scan_apb_outputs [get_ports {scan_out[20]}]
set_input_delay {*}$core -max 500 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 500 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$apb -max 500 $scan_apb_inputs
set_input_delay {*}$apb -min 0 $scan_apb_inputs
set_output_delay {*}$apb -max 500 $scan_apb_outputs
set_output_delay {*}$apb -min 0 $scan_apb_outputs

# SLICE CHAINS
# With scan_en held low, as in this mode, the slices' chains carry no
# function. Bits 0 to 15 of scan_in reach only the slices' scan_in pins, and
# inside a slice those reach only the scan inputs (SI) of its chains' flops,
# whose multiplexers the held scan_en sets to D; bits 0 to 15 of scan_out come
# only from the slices' scan_out pins, which come only from the chains' last
# flops. scripts/check_floorplan.py checks these connections in each level's
# placed database. The paths are therefore false here, and the shift mode
# times them. The slice's view keeps its scan_in setup arcs whatever scan_en
# holds, so without this the top's 500 ps budget and 500 um of wire to the
# eastern slice failed by 290 ps (run 48).
set slice_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set_false_path -from [get_ports [lmap chain $slice_chains {format {scan_in[%d]} $chain}]] -to [get_pins u_slice*/scan_in*]
set_false_path -through [get_pins u_slice*/scan_out*] -to [get_ports [lmap chain $slice_chains {format {scan_out[%d]} $chain}]]

# RESETS
# Both reset pins are asynchronous and reach only two-flop synchronisers, so
# only their delay to the first stage is bounded. The zero input delays give
# the timer an arrival, so that the first stages count as constrained.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold relation exists with an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# APB and core clocks are asynchronous. Requests and acknowledgements cross
# through two-flop synchronisers and their data is held stable meanwhile, so
# each crossing path is bounded to one core cycle instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
