# After the floorplan: scan flops, and the repair targets that every later stage inherits
source $::env(SCAN_SWAP_TCL)
source $::env(LUFFING_FLOW_DIR)/repair_targets.tcl
