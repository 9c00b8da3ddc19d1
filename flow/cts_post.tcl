# After the clock tree: long clock wires, port budgets on the built tree, then repair

# The tree's last level drove up to ten leaf buffers over 120 um of wire, at
# 180 ps of transition. Repeaters every 50 um brought every clock pin under
# 85 ps in run cts-1, and the routed tree of run route-3 still reached 87.8 ps
# against the 60 ps limit, so they now stand every 35 um.
repair_clock_nets -max_wire_length 35

# The port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LUFFING_SDC)
source $::env(LUFFING_FLOW_DIR)/repair_targets.tcl
estimate_parasitics -placement

# Branch balance and the SRAM offset, then legal places for the new buffers
source $::env(LUFFING_FLOW_DIR)/cts_balance.tcl
detailed_placement
estimate_parasitics -placement

# Tree as built
set report $::env(REPORTS_DIR)/4_cts_tree.rpt
tee -file $report {report_clock_latency -digits 1}
tee -append -file $report {report_clock_skew -digits 1}

# Repair
# Setup and hold at both corners, on the tree and the new port budgets. A
# first pass on a design that misses setup far repairs hold alone.
if {$::env(LUFFING_REPAIR_SETUP)} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -digits 1}
