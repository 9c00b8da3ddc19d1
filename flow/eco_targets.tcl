# Limits of the ECO that follows sign-off (specification, section ECO margins)
#
# The base flow repairs to tighter figures (flow/repair_targets.tcl: 85 ps
# everywhere, and HOLD_SLACK_MARGIN on top of the SDC's 6 ps), so that the ECO
# finds little to do. The ECO itself repairs only to its own limits: on the
# routed design of run route-4 the base's figures asked for 1,624 instances,
# over the budget of 1,500 that the specification then gave (runs/route-4.rst).

# Data transition: 90 ps after sign-off, in place of 120
set_max_transition 90 [current_design]

# Hold uncertainty: 10 ps in place of the SDC's 6. It is set on every clock
# and corner, since sign-off also misses hold at SS; flow/eco.tcl repairs with
# no hold margin on top of it.
foreach clock [all_clocks] {
  set_clock_uncertainty -hold 10 $clock
}

# The base's own uncertainty on the SRAM clock pins goes, so that they take
# the clocks' again. A pin's own uncertainty replaces the clock's in OpenSTA,
# for setup too, and the base flow of run route-4 set only hold there, which
# left the SRAM input paths without setup uncertainty.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $sram_cells] != 12} {
  utl::error FLW 942 "Expected 12 SRAMs, found [llength $sram_cells]"
}
unset_clock_uncertainty -setup -hold [get_pins -of_objects $sram_cells -filter "name == clk"]

# Setup margin: repair (and hold repair's guard on setup) aims 8 ps above
# zero, as the closure does. The ECO's repair on route-10's final database
# met setup at +0.3 ps before routing (scratch run up to legalization), and
# in run route-10 routing the closure's changed nets cost 5.7 ps of setup.
set ::env(SETUP_SLACK_MARGIN) 8
