# LEF abstract of the routed block, with the M7 straps as its supply pins

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The parent routes over the block only above M7, so every layer that the
# block uses is blocked whole rather than shape by shape
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Pins as written
set channel [open $::env(HANDOFF_LEF)]
set lef_lines [split [read $channel] \n]
close $channel
set pin ""
set lef_pins [dict create]
foreach line $lef_lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      dict set lef_pins $pin {direction {} use {} shapes {}}
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
    DIRECTION -
    USE {
      if {$pin ne ""} {
        dict set lef_pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        set shapes [dict get $lef_pins $pin shapes]
        lappend shapes [list $layer {*}[lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]]
        dict set lef_pins $pin shapes $shapes
      }
    }
  }
}

set check [open $::env(HANDOFF_CHECK) w]
set failures {}

# Supply pins
# Each strap comes out as a shape over its whole length and a sliver at each
# die edge, so we count the shapes from the bottom edge of the die to the top.
# They must match the database's M7 stripes one for one.
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "no net $net_name in the database"
    continue
  }
  set database_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getWireShapeType] eq "STRIPE"} {
        lappend database_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {![dict exists $lef_pins $net_name]} {
    lappend failures "$net_name is no pin of the abstract"
    continue
  }
  set lef_pin [dict get $lef_pins $net_name]
  set layers [lsort -unique [lmap shape [dict get $lef_pin shapes] { lindex $shape 0 }]]
  set lef_straps {}
  foreach shape [dict get $lef_pin shapes] {
    lassign $shape layer x_min y_min x_max y_max
    if {$layer eq "M7" && $y_min <= [$die yMin] && $y_max >= [$die yMax]} {
      lappend lef_straps [list $x_min $x_max]
    }
  }
  set database_straps [lsort -integer -index 0 [lsort -unique $database_straps]]
  set lef_straps [lsort -integer -index 0 [lsort -unique $lef_straps]]
  puts $check [format "%s: USE %s, DIRECTION %s, layers %s, %d full-height M7 straps in the abstract, %d M7 straps in the database" \
    $net_name [dict get $lef_pin use] [dict get $lef_pin direction] $layers [llength $lef_straps] [llength $database_straps]]
  if {[dict get $lef_pin use] ne $use || [dict get $lef_pin direction] ne "INOUT"} {
    lappend failures "$net_name is not an INOUT $use pin"
  }
  if {$layers ne "M7"} {
    lappend failures "$net_name has pin shapes on $layers, not on M7 alone"
  }
  if {[llength $lef_straps] == 0 || $lef_straps ne $database_straps} {
    lappend failures "$net_name straps differ between the abstract and the database"
  }
}

# Signal pins
set signal_count 0
set layer_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend failures "port $name is no pin of the abstract"
    continue
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  if {[dict get $lef_pins $name direction] ne $direction} {
    lappend failures "port $name is [dict get $lef_pins $name direction] in the abstract and $direction in the database"
  }
  set database_layers [lsort -unique [lmap bpin [$bterm getBPins] {
    lmap box [$bpin getBoxes] { [$box getTechLayer] getName }
  }]]
  set database_layers [lsort -unique [concat {*}$database_layers]]
  set lef_layers [lsort -unique [lmap shape [dict get $lef_pins $name shapes] { lindex $shape 0 }]]
  if {$lef_layers ne $database_layers} {
    lappend failures "port $name is on $lef_layers in the abstract and on $database_layers in the database"
  }
  foreach layer $lef_layers {
    dict incr layer_counts $layer
  }
}
set lef_signals [llength [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
puts $check "signals: $signal_count ports in the database, $lef_signals signal pins in the abstract, by layer $layer_counts"
if {$lef_signals != $signal_count} {
  lappend failures "the abstract has $lef_signals signal pins for $signal_count signal ports"
}

foreach failure $failures {
  puts $check "FAIL $failure"
}
close $check
if {[llength $failures]} {
  utl::error FLW 1101 "Abstract check failed: [join $failures {; }]"
}
utl::info FLW 1100 "Abstract has VDD and VSS on their M7 straps and all $signal_count signal pins."
