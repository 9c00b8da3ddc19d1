# Cell count and area of the synthesized netlist by unit

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {}
set areas {}
set total_cells 0
set total_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set path [split [$inst getName] /]
  set unit [lindex $path 0]
  if {[llength $path] == 1} {
    set unit (top)
  }
  if {[string match {gen_lane*} $unit] && [lindex $path 1] == "u_sinr"} {
    set unit $unit/u_sinr
  }
  dict incr units $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
}

set report [open $::env(UNITS_REPORT) w]
puts $report [format "%-32s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $report [format "%-32s %8d %10.1f" [string map {\\ {}} $unit] [dict get $units $unit] [dict get $areas $unit]]
}
puts $report [format "%-32s %8d %10.1f" "standard cells" $total_cells $total_area]
puts $report [format "%-32s %8d %10.1f" macros $macros $macro_area]
close $report
puts [exec cat $::env(UNITS_REPORT)]
