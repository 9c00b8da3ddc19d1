# After global routing: origins of the stage's hold buffers
source $::env(LUFFING_FLOW_DIR)/hold_origin.tcl
tag_hold_buffers grt
