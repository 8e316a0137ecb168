# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN
# The top's 3.0 ns at its west pins plus 500 ps of wire to the slice's north
# edge. scan_en has the budget too, for a timer that frees it to pass the
# clock gates.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 3500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3500 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# CONTEXT PORT
# Functional budgets as in func, so every port stays constrained while shifting
set context_inputs [get_ports -filter "direction == input" ctx_*]
set context_outputs [get_ports -filter "direction == output" ctx_*]
set_input_delay {*}$core -max 500 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set_output_delay {*}$core -max 500 $context_outputs
set_output_delay {*}$core -min 0 $context_outputs

# NORTH PORTS
set north {doorbell_* completion_* save_* restore_* seq_* core_rst_n}
set north_inputs [get_ports -filter "direction == input" $north]
set north_outputs [get_ports -filter "direction == output" $north]
set_input_delay {*}$core -max 500 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
