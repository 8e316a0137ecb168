set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_CONFIG)/settings.tcl
set_propagated_clock [all_clocks]

# FILL
# Filler cells only: decap cells placed after routing can break spacing to
# the wires above them. Each threshold flavour has its own implant, and the
# placer wants a filler of each flavour in use (DPL-0050).
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supply_pins

source $::env(FLOW_SCRIPTS)/names.tcl
puts "final: [rename_net_namesakes] instances renamed"

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches
set out [file dirname $::env(FLOW_OUT)]
set name [$block getName]
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
# Read back for each corner: with the extraction alone the fast corner is
# timed on other parasitics, and the report's hold differed from sign-off's
# by 110 ps on one path (run 61). The port budgets are measured again on the
# extracted clock wires.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set report $::env(FLOW_REPORTS)/final.txt
tee -file $report -quiet {report_design_area}
tee -file $report -append -quiet {report_clock_skew -digits 1}
tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
