# Global-route estimate of the placed block: overflow by layer, hotspots, the broadcast bus

# This runs in the GUI, which stays open after an error, so any error ends the session here.
if {[catch {

set out $::env(CONGESTION_DIR)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global route, with the platform's layer adjustment
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
tee -file $out/global_route.log [list global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $out/overflow.rpt]
set route_log [read [open $out/global_route.log]]

# Overflow by layer, as the router reports it
set summary [open $out/congestion.txt w]
set in_table 0
foreach line [split $route_log \n] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table} {
    puts $summary $line
    if {[string match "Total*" [string trim $line]]} {
      set in_table 0
      set table_read 1
    }
  }
}
if {![info exists table_read]} {
  utl::error FLW 924 "global_route printed no congestion table"
}

# Congestion by region
# The heat map gives the use of every routing cell in percent of its tracks.
gui::dump_heatmap Routing $out/heatmap.csv
set cells {}
set grid {}
set heatmap [open $out/heatmap.csv]
gets $heatmap
while {[gets $heatmap line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set cell_size [expr {$x1 - $x0}]
  lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $value]
  dict set grid [expr {int(floor(($x0 + $x1) / 2.0 / $cell_size))}],[expr {int(floor(($y0 + $y1) / 2.0 / $cell_size))}] $value
}
close $heatmap
if {[llength $cells] == 0} {
  utl::error FLW 922 "The routing heat map is empty"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set west_edge [$core xMax]
set band_bottom [$core yMin]
set band_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set regions [list \
  "west input edge" [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  "middle band" [list [$core xMin] $band_bottom [$core xMax] $band_top]]
set channel 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend regions "macro channel $channel" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr channel
  }
}

puts $summary "\nUse of routing cells by region (percent of tracks)"
puts $summary [format "%-20s %6s %6s %6s %9s" region cells mean max "over 100"]
foreach {name box} $regions {
  lassign [lmap value $box { expr {double($value) / $dbu} }] x0 y0 x1 y1
  set count 0
  set total 0.0
  set peak 0.0
  set over 0
  foreach cell $cells {
    lassign $cell x y value
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
      set total [expr {$total + $value}]
      set peak [expr {max($peak, $value)}]
      if {$value > 100.0} {
        incr over
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 920 "No routing cells in region $name"
  }
  puts $summary [format "%-20s %6d %6.1f %6.1f %9d" $name $count [expr {$total / $count}] $peak $over]
}

# Hotspots: the ten fullest routing cells
puts $summary "\nFullest routing cells (um, percent)"
foreach cell [lrange [lsort -real -decreasing -index 2 $cells] 0 9] {
  puts $summary [format "  %7.1f %7.1f %6.1f" {*}$cell]
}

# Broadcast bus
# A bus bit is the net tree from a u_store flop, through repeaters, to the
# input registers of at least two lanes.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set bus_nets {}
set bus_bits 0
foreach inst [$block getInsts] {
  if {![string match u_store/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set tree [output_nets $inst]
  set lanes {}
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $sink]} {
        lappend tree {*}[output_nets $sink]
      } elseif {[regexp {^gen_lane\\\[(\d+)\\\]} [$sink getName] -> lane]} {
        dict set lanes $lane 1
      }
    }
  }
  if {[dict size $lanes] >= 2} {
    incr bus_bits
    lappend bus_nets {*}$tree
  }
}
if {$bus_bits == 0} {
  utl::error FLW 921 "No broadcast bus found from u_store to the lanes"
}

# Bus wire length and the fullest cell under each bus net's route guides
set bus_length 0.0
set bus_peak 0.0
set bus_over 0
foreach net $bus_nets {
  set net_peak 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set bus_length [expr {$bus_length + double([$box dx] + [$box dy]) / $dbu}]
    set ix0 [expr {int(floor(double([$box xMin]) / $dbu / $cell_size))}]
    set ix1 [expr {int(floor((double([$box xMax]) / $dbu - 0.001) / $cell_size))}]
    set iy0 [expr {int(floor(double([$box yMin]) / $dbu / $cell_size))}]
    set iy1 [expr {int(floor((double([$box yMax]) / $dbu - 0.001) / $cell_size))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        if {[dict exists $grid $ix,$iy]} {
          set net_peak [expr {max($net_peak, [dict get $grid $ix,$iy])}]
        }
      }
    }
  }
  set bus_peak [expr {max($bus_peak, $net_peak)}]
  if {$net_peak > 100.0} {
    incr bus_over
  }
}
puts $summary "\nBroadcast bus"
puts $summary "  bits $bus_bits, nets with repeaters [llength $bus_nets]"
puts $summary [format "  guide length %.0f um" $bus_length]
puts $summary [format "  fullest routing cell under the bus %.1f%%, nets through a cell over 100%% %d" $bus_peak $bus_over]

# Pin access
# The router's access analysis finds every pin that no wire could reach.
tee -file $out/pin_access.log {pin_access}
set access_log [read [open $out/pin_access.log]]
puts $summary "\nPin access"
foreach counter {stdCellPinCnt stdCellPinNoAp macroGenAp macroNoAp} {
  if {![regexp "#$counter += +(\\d+)" $access_log -> count]} {
    utl::error FLW 923 "pin_access printed no $counter"
  }
  puts $summary "  $counter $count"
}
close $summary
puts [exec cat $out/congestion.txt]

# Pictures
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double([$die yMax]) / $dbu / 800}]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution $resolution $out/congestion.png

gui::set_display_controls "Heat Maps/Routing Congestion" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
foreach net $bus_nets {
  gui::highlight_net [$net getName] 1
}
save_image -area $area -resolution $resolution $out/layout.png

} message]} {
  puts stderr "congestion.tcl: $message"
  exit 1
}
exit
