read_db $::env(FLOW_IN)
source [file dirname [info script]]/write_unseen_patch.tcl
patch_write_unseen
write_verilog $::env(FLOW_OUT)
