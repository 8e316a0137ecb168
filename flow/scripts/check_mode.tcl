source $::env(FLOW_SCRIPTS)/load.tcl

# An ICG whose SE is held at 1 passes no edge in the timer, which would leave
# the gated registers unclocked here; scan_en is freed so they stay timed.
unset_case_analysis [get_ports scan_en]

# scan_en itself changes only between shift and capture, while the tester
# holds the clocks, so its own paths get one shift period here in place of
# the crossing bound that the SDC gives the APB domain. Sign-off holds it
# constant in both modes and times none of them.
set_max_delay 10000 -from [get_ports scan_en]

# Every endpoint must be constrained and every register clocked
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "check_mode: check_setup is not clean with $::env(FLOW_SDC)"
}

set report $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_SDC)]].txt
estimate_parasitics -placement
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_worst_slack -min -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -format end -group_path_count 5}
