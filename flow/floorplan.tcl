# Floorplan: outline from the synthesized area, macro rows, channels and pins

# ORFS sources this file inside a procedure, and the procedures below read these
global core_x0 core_y0 core_x1 strip_width halo channel_width back_gap site_width row_height m4_pitch m4_origin

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Measured area
set cell_area 0
set macro_area 0
set scan_growth 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# The flow's first outline counts cells and macros only. We size the core
# again with the scan flops that the swap after this step brings, the repair
# growth through repair, the tree and hold buffers (REPAIR_AREA_GROWTH) and the taps. Tapcell
# puts a tap at both ends of every row piece and one every 50 um inside the
# rows of the middle band. Rows beside the macros come in five pieces: the
# west strip, three channels and the stretch between the bank and the sums.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set repair_area [expr {($cell_area + $scan_growth) * $::env(REPAIR_AREA_GROWTH) / 100.0}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight]}]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set matrix_height [[$db findMaster fakeram_256x128] getHeight]
set macro_rows [expr {2.0 * ($matrix_height + $halo) / $row_height}]
set core_area [expr {($cell_area + $scan_growth + $repair_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area * $aspect)}]
  set width [expr {$core_area / $height}]
  set band_rows [expr {$height / $row_height - $macro_rows}]
  set taps [expr {$macro_rows * 2 * 5 + $band_rows * (1 + $width / (50.0 * $dbu))}]
  set core_area [expr {($cell_area + $scan_growth + $repair_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set rows [expr {round(sqrt($core_area * $aspect) / $row_height)}]
set height [expr {$rows * $row_height}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]

set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set die_x1 [expr {$width + 2 * $margin}]
set die_y1 [expr {$height + 2 * $margin}]

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, repair %.1f um2, taps about %.0f (%.1f um2), macros %.1f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$scan_growth / $dbu / $dbu}] [expr {$repair_area / $dbu / $dbu}] $taps \
  [expr {$taps * $tap_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
puts [format "Floorplan: core %.3f x %.3f um at %.0f%% utilization" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $::env(CORE_UTILIZATION)]

initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_x1) / $dbu}] [expr {double($die_y1) / $dbu}]] \
  -core_area [lmap value [list $margin $margin [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]] \
               { expr {double($value) / $dbu} }] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# initialize_floorplan fits whole rows and sites into the core
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set width [$core dx]

# Macros by path and master
proc find_macro { path master } {
  set inst [[ord::get_db_block] findInst $path]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    utl::error FLW 901 "No $master macro at $path"
  }
  return $inst
}

set matrix fakeram_256x128
set noise fakeram7_256x32
set north_row [list \
  [find_macro u_store/u_bank_a_matrix_0/u_macro $matrix] MY \
  [find_macro u_store/u_bank_a_matrix_1/u_macro $matrix] R0 \
  [find_macro u_store/u_bank_a_matrix_2/u_macro $matrix] MY \
  [find_macro u_store/u_bank_a_noise/u_macro $noise] R0 \
  [find_macro u_reducer/u_sums_0/u_macro $matrix] MY \
  [find_macro u_reducer/u_sums_1/u_macro $matrix] R0]
set south_row [list \
  [find_macro u_store/u_bank_b_matrix_0/u_macro $matrix] R180 \
  [find_macro u_store/u_bank_b_matrix_1/u_macro $matrix] MX \
  [find_macro u_store/u_bank_b_matrix_2/u_macro $matrix] R180 \
  [find_macro u_store/u_bank_b_noise/u_macro $noise] MX \
  [find_macro u_reducer/u_sums_2/u_macro $matrix] R180 \
  [find_macro u_reducer/u_sums_3/u_macro $matrix] MX]

# Row layout
# Each row holds three pairs of macros. The two macros of a pair turn their
# pin edges towards each other across a channel. The bank's two pairs stand
# back to back from the west, after a 15 um strip that stays clear for the
# link's capture flops. The sums pair stands flush with the east edge, and
# the row between the bank and the sums is left to the cells.
set strip_width [expr {round(15.0 * $dbu)}]
set back_gap [expr {2 * $halo}]

# Channel width
# The nets of both macros' pins leave a channel on the vertical layers M3
# and M5. We count on half of those tracks, since the power straps and the
# router's reserve take the rest, and keep at least 14 um of rows between
# the halos so that tapcell puts taps there.
set tech [ord::get_db_tech]
set pins 0
foreach mterm [[$db findMaster $matrix] getMTerms] {
  if {[$mterm getSigType] == "SIGNAL"} {
    incr pins
  }
}
set tracks_per_dbu [expr {1.0 / [[$tech findLayer M3] getPitch] + 1.0 / [[$tech findLayer M5] getPitch]}]
set channel_width [expr {round(2 * $pins / (0.5 * $tracks_per_dbu))}]
set channel_width [expr {max($channel_width, round(14.0 * $dbu) + 2 * $halo)}]
set macro_width 0
foreach {inst orient} $north_row {
  set macro_width [expr {$macro_width + [[$inst getMaster] getWidth]}]
}
set free_width [expr {$width - $strip_width - $halo - $macro_width - $back_gap}]
set channel_width [expr {min($channel_width, $free_width / 3)}]
set channel_width [expr {$channel_width / $site_width * $site_width}]
puts [format "Floorplan: macro channels %.3f um wide" [expr {double($channel_width) / $dbu}]]

# Macro pins on M4 tracks
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]

proc pin_on_track { inst } {
  global m4_pitch m4_origin
  set clk_pin [$inst findITerm clk]
  set box [$clk_pin getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {($center - $m4_origin) % $m4_pitch == 0}]
}

# Macro placement
# A macro steps towards the middle by whole rows until its pins sit on M4 tracks.
proc place_macro { inst orient x y_edge side } {
  global core_y0 row_height
  set master [$inst getMaster]
  if {$side == "north"} {
    set y [expr {$y_edge - [$master getHeight]}]
    set y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set y $y_edge
    set step $row_height
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  while {![pin_on_track $inst]} {
    set y [expr {$y + $step}]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
}

proc place_row { macros y_edge side } {
  global core_x0 core_x1 strip_width halo channel_width back_gap site_width
  set x [expr {$core_x0 + $strip_width + $halo}]
  foreach {inst orient} [lrange $macros 0 7] gap [list $channel_width $back_gap $channel_width 0] {
    set x [expr {($x - $core_x0 + $site_width - 1) / $site_width * $site_width + $core_x0}]
    place_macro $inst $orient $x $y_edge $side
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  lassign [lrange $macros 8 end] west west_orient east east_orient
  set x [expr {($core_x1 - [[$east getMaster] getWidth] - $core_x0) / $site_width * $site_width + $core_x0}]
  place_macro $east $east_orient $x $y_edge $side
  set x [expr {$x - $channel_width - [[$west getMaster] getWidth]}]
  set x [expr {($x - $core_x0) / $site_width * $site_width + $core_x0}]
  place_macro $west $west_orient $x $y_edge $side
  foreach {inst orient} $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

place_row $north_row $core_y1 north
place_row $south_row $core_y0 south

# Soft blockages over the channels
# Only the legalizer and repair buffers may put cells between the facing pins.
foreach macros [list $north_row $south_row] {
  foreach {left left_orient right right_orient} $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set y0 [expr {min([$left_box yMin], [$right_box yMin])}]
    set y1 [expr {max([$left_box yMax], [$right_box yMax])}]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $y0 [$right_box xMin] $y1]
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] pins.tcl]
