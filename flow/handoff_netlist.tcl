# Verilog netlist of the routed block

read_db $::env(HANDOFF_ODB)

if {$::env(HANDOFF_PHYSICAL)} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
} else {
  # Taps, fillers and decaps have no signal pin
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  utl::info FLW 1110 "Left out the physical cells [join $physical {, }]."
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}
