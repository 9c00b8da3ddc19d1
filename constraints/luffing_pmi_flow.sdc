# Luffing-PMI constraints for the implementation flow (ps, fF)
#
# The functional mode with scan_en and test_mode left free. Under case
# analysis the resizer skips their nets, which left the scan enable tree at
# 1.461 ns of transition in run route-3, and hold repair never saw the shift
# paths. Sign-off holds both ports in each mode's own file. The flow copies
# this file into its results folder, so the functional file is found through
# LUFFING_CONSTRAINTS_DIR, which flow/config.mk sets.
set ::luffing_test_ports_free 1
source [file join $::env(LUFFING_CONSTRAINTS_DIR) luffing_pmi_func.sdc]
set ::luffing_test_ports_free 0
