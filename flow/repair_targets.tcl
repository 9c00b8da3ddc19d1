# Repair targets for the ECO that follows sign-off

# Transitions
# Sign-off allows 120 ps and the ECO 90 ps, and the broadcast bus and the SRAM
# pins should reach about 85 ps, because their branches are too many for the
# ECO's instance budget. OpenSTA takes a transition limit only on a design, a
# port or a clock, not on pins, so the whole block is repaired to 85 ps.
set_max_transition 85 [current_design]

# SRAM hold
# The ECO raises hold uncertainty at the fast corner to 10 ps, and the SRAM
# inputs are the one place where that would need many buffers.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $sram_cells] != 12} {
  utl::error FLW 940 "Expected 12 SRAMs, found [llength $sram_cells]"
}
# A pin's own uncertainty replaces the clock's in OpenSTA, for setup too, so
# the pins repeat the clock's setup uncertainty, read from the functional
# SDC. Without it the SRAM input paths were repaired with no setup
# uncertainty: 27 ps short of sign-off at the sums' write pins (run route-4).
set sdc_file [file join $::env(LUFFING_CONSTRAINTS_DIR) luffing_pmi_func.sdc]
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $sdc_text -> setup_uncertainty]} {
  utl::error FLW 941 "No setup uncertainty of clk in $sdc_file"
}
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == clk"]
set_clock_uncertainty -setup $setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 10 $sram_clock_pins
