# Limits of the closure ECO: the last sign-off misses of the routed base
#
# The default CLOSURE_TARGETS of make eco (flow/eco.mk). Where
# flow/eco_targets.tcl holds the limits of the ECO after sign-off (90 ps, and
# 10 ps of hold uncertainty), this one repairs to sign-off's own limits with a
# margin. With the 90 ps limit, run eco-6's repair_design put 380 buffers on
# 222 nets, many of them the sums SRAMs' write data, and setup there fell
# from passing to -45.8 ps (runs/eco-6.rst).

# Data transition: sign-off's 120 ps, less 10 ps for the difference between
# the flow's extraction and sign-off's
set_max_transition 110 [current_design]

# Hold uncertainty: the SDC's 6 ps and 3 ps of margin, on every clock (the
# base's 10 ps on the SRAM clock pins stays). flow/eco.tcl repairs with no
# hold margin on top of it.
foreach clock [all_clocks] {
  set_clock_uncertainty -hold 9 $clock
}

# Setup margin: repair (and hold repair's guard on setup) aims 8 ps above
# zero. In run route-10 the closure met setup at +0.7 ps before routing, and
# routing the 753 changed nets took it to -5.0 ps at sign-off. With this
# margin the same stage, run on route-10's routed base up to legalization,
# reached +8.1 ps of setup and -1.6 ps of hold at 9 ps (5 endpoints),
# touching 141 instances (runs/route-10.rst).
set ::env(SETUP_SLACK_MARGIN) 8
