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
set_clock_uncertainty -hold 10 [get_pins -of_objects $sram_cells -filter "name == clk"]
