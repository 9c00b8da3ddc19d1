# Checks of the SS and FF timing models, read in a fresh sta session

set check [open $::env(HANDOFF_CHECK) w]
set failures {}

# Ports
set channel [open $::env(HANDOFF_PINS)]
set ports [lmap line [lrange [split [string trim [read $channel]] \n] 1 end] { lindex [split $line \t] 2 }]
close $channel
foreach corner {SS FF} {
  read_liberty $::env(HANDOFF_$corner)
  set model_pins [lmap pin [get_lib_pins luffing_pmi_$corner/luffing_pmi/*] { get_name $pin }]
  set missing [lmap port $ports { if {$port in $model_pins} continue; set port }]
  puts $check "$corner: [llength $ports] ports in the pin table, [llength $missing] missing from the model"
  if {[llength $missing]} {
    lappend failures "the $corner model lacks [join $missing {, }]"
  }
}

# {pin related_pin timing_type table} -> smallest value of the table
proc output_arcs {file} {
  set channel [open $file]
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      if {$type in {rising_edge falling_edge}} {
        dict set arcs [list $pin $related $type $table] [tcl::mathfunc::min {*}[split $values ,]]
      }
      set table ""
    }
  }
  close $channel
  return $arcs
}

# Clock to output
# A model written with both corners loaded has the slow corner's
# clock-to-output in the fast model too, so every arc must be faster at FF.
set slow [output_arcs $::env(HANDOFF_SS)]
set fast [output_arcs $::env(HANDOFF_FF)]
if {[dict size $slow] == 0 || [lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
  lappend failures "the models have no clock-to-output arcs or different ones"
} else {
  set ratios [dict map {arc fast_ps} $fast { expr {$fast_ps / [dict get $slow $arc]} }]
  set slower [lmap {arc ratio} $ratios { if {$ratio < 1.0} continue; set arc }]
  foreach arc $slower {
    lappend failures "[join $arc { }] is [dict get $fast $arc] ps at FF and [dict get $slow $arc] ps at SS"
  }
  set slowest [lindex [lsort -real -stride 2 -index 1 $slow] end-1]
  set fastest [lindex [lsort -real -stride 2 -index 1 $fast] 0]
  puts $check "[dict size $slow] clock-to-output arcs, [expr {[dict size $slow] - [llength $slower]}] faster at FF"
  puts $check [format "slowest at SS: %s %.1f ps (FF %.1f ps)" [join $slowest { }] [dict get $slow $slowest] [dict get $fast $slowest]]
  puts $check [format "fastest at FF: %s %.1f ps (SS %.1f ps)" [join $fastest { }] [dict get $fast $fastest] [dict get $slow $fastest]]
  puts $check [format "FF over SS from %.3f to %.3f" \
    [tcl::mathfunc::min {*}[dict values $ratios]] [tcl::mathfunc::max {*}[dict values $ratios]]]
}

foreach failure $failures {
  puts $check "FAIL $failure"
}
close $check
if {[llength $failures]} {
  puts "Error: timing model check failed: [join $failures {; }]"
  exit 1
}
