# Luffing-PMI functional mode after sign-off (ps, fF)

source [file join [file dirname [info script]] luffing_pmi_func.sdc]

# ECO margins
# Both commands replace the values that the functional file set, so they must
# stay below its source line.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
