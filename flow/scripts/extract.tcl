set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/names.tcl
puts "extract: [rename_net_namesakes] instances renamed"

# PARASITICS
# Written to a file only, since extraction drops the router's patches from
# the database in memory
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)
