# Block pins from the data flow; sourced by floorplan.tcl once the macros stand

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spread pins evenly over a span of one edge, each on a track of its layer
proc place_along { names layer edge from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge == "west" || $edge == "east"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list [$die xMax] $track] }
      south { set location [list $track 0] }
    }
    set location [lmap value $location { expr {double($value) / $dbu} }]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Channel-estimate link, west edge
# Each ce_data bit is written into one word of bank A (north) and the same
# word of bank B (south), whose pins face the same channel. The bits run from
# north to south in the order of the bank A pins that they feed: macro by
# macro from west to east, and down each macro's pin column. ce_valid and
# ce_ready take the middle, next to the ingress control.
set bank_a [list \
  [$block findInst u_store/u_bank_a_matrix_0/u_macro] \
  [$block findInst u_store/u_bank_a_matrix_1/u_macro] \
  [$block findInst u_store/u_bank_a_matrix_2/u_macro] \
  [$block findInst u_store/u_bank_a_noise/u_macro]]
set keyed_bits {}
for {set bit 0} {$bit < 408} {incr bit} {
  set word [expr {$bit / 128}]
  set macro [lindex $bank_a $word]
  set index [expr {$bit % 128}]
  if {$word == 3} {
    set index [expr {$bit - 384}]
  }
  set pin_box [[$macro findITerm "wd_in\[$index\]"] getBBox]
  lappend keyed_bits [list [$pin_box xMin] [expr {-[$pin_box yMin]}] "ce_data\[$bit\]"]
}
set keyed_bits [lsort -integer -index 0 [lsort -integer -index 1 $keyed_bits]]
set ce_pins [lmap entry $keyed_bits { lindex $entry 2 }]
set middle [expr {[llength $ce_pins] / 2}]
set ce_pins [linsert $ce_pins $middle ce_valid ce_ready]
place_along $ce_pins M4 west [$core yMax] [$core yMin]

# Register port and report link, east edge
# The sums macros stand flush with the east edge and block M4 there, so the
# pins keep to the middle band between the two macro rows.
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set band_margin [expr {round(4.0 * $dbu)}]
set register_pins [list ctrl_clk ctrl_rst_n reg_req reg_we]
for {set i 11} {$i >= 0} {incr i -1} {
  lappend register_pins "reg_addr\[$i\]"
}
for {set i 31} {$i >= 0} {incr i -1} {
  lappend register_pins "reg_wdata\[$i\]"
}
lappend register_pins reg_ack
for {set i 31} {$i >= 0} {incr i -1} {
  lappend register_pins "reg_rdata\[$i\]"
}
set report_pins [list rpt_ready rpt_valid]
for {set i 63} {$i >= 0} {incr i -1} {
  lappend report_pins "rpt_data\[$i\]"
}
place_along [concat $register_pins $report_pins] M4 east \
  [expr {$north_bottom - $band_margin}] [expr {$south_top + $band_margin}]

# Clock, reset and test, south edge
# clk and rst_n enter at the opening between the south macros that lies
# nearest the middle of the edge. The test pins take the south end of the
# west strip. No macro covers the edge at either place.
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + [$core dy] / 2} {
    lappend south_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set south_macros [lsort -integer -index 0 $south_macros]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set best_distance [$core dx]
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  set gap_from [lindex $left 1]
  set gap_to [lindex $right 0]
  set distance [expr {abs(($gap_from + $gap_to) / 2 - $centre)}]
  if {$gap_to - $gap_from > 2 * $band_margin && $distance < $best_distance} {
    set best_distance $distance
    set clock_from $gap_from
    set clock_to $gap_to
  }
}
place_along [list rst_n clk] M5 south $clock_from $clock_to

set test_pins [list scan_en test_mode]
for {set i 0} {$i < 9} {incr i} {
  lappend test_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_along $test_pins M5 south [$core xMin] [expr {[lindex $south_macros 0 0] - $band_margin}]

# Every port must have a place now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "Port [$bterm getName] has no pin"
  }
}
