# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CONTEXT PORT
# The top gives its context pins 450 ps. The top's port buffer and its wire to
# the slice edge take up to 50 ps at the slow corner, so the slice sees 500 ps.
set context_inputs [get_ports -filter "direction == input" ctx_*]
set context_outputs [get_ports -filter "direction == output" ctx_*]
set_input_delay {*}$core -max 500 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_output_delay {*}$core -max 500 $context_outputs
set_output_delay {*}$core -min 0 $context_outputs

# NORTH PORTS
# Records, streams, sequencer, reset and scan face a register of the top's route
# and merge stages, so the cycle is split evenly: 500 ps outside each pin.
set north {doorbell_* completion_* save_* restore_* seq_* core_rst_n scan_in* scan_out*}
set north_inputs [get_ports -filter "direction == input" $north]
set north_outputs [get_ports -filter "direction == output" $north]
set_input_delay {*}$core -max 500 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
