# Pin order of the routed block, edge by edge

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    utl::error FLW 1121 "Port $name has [llength $boxes] pin shapes, not one."
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set along [expr {-[$box yMin]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along [expr {-[$box yMin]}]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along [$box xMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set along [$box xMin]
  } else {
    utl::error FLW 1122 "Port $name lies on no edge of the die."
  }
  lappend pins [list $side $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# West and east from north to south, south and north from west to east
set channel [open $::env(HANDOFF_PINS) w]
puts $channel [join {side order port direction layer x_um y_um width_um height_um} \t]
foreach side {west east south north} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side along name direction layer x y width height
    puts $channel [join [list $side [incr order] $name $direction $layer \
      [format %.3f $x] [format %.3f $y] [format %.3f $width] [format %.3f $height]] \t]
  }
}
close $channel
utl::info FLW 1120 "Wrote the order of [llength $pins] pins."
