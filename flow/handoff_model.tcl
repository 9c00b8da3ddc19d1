# Timing model of the routed block at one corner

# The kit's Liberty gives thousands of STA-1212 warnings that drown the log
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set corner $::env(HANDOFF_CORNER)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name luffing_pmi_$corner -cell_name luffing_pmi $::env(HANDOFF_MODEL)

