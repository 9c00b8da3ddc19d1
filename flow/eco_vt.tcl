# Setup and hold by threshold-voltage swaps on the routed ECO database
#
# A cell of another threshold voltage of the same function and drive has the
# same footprint and pins, so a swap keeps the routed wires and needs no
# routing, and the extraction of those wires stays valid. The step runs after
# flow/eco.tcl on its result (5_4_eco.odb, .sdc and .spef: the stage's own
# limits and the extraction of its routed wires), for the closure of the base
# and for the ECO revision alike.
#
# Setup. flow/eco.tcl repairs setup on estimated wires for the nets that it
# changes, and routing them costs slack: in run route-11 the closure met
# setup at +8.1 ps in its own view and read -10.5 ps on its routed result
# (u_ingress/first into u_store/noise_enable_a, through two BUFx16f and an
# AO21x2 of the slowest voltage). Each setup miss has the combinational
# cells of its worst path (clock tree cells aside) take the next faster
# voltage (R to L, L to SL), most hold slack first, while the cell's output
# keeps ECO_VT_HOLD_MARGIN (ps, 0) of hold slack, no more pins go over their
# transition limit and the miss shrinks, until it has ECO_VT_SETUP_TARGET
# (ps, 2) of slack.
#
# Hold. Hold repair by buffers stops (RSZ-0066) where one more buffer would
# break setup. In a scratch run of the ECO revision on route-10's final
# database, nine input paths from ce_data into u_ingress/bank_write_data
# kept -1.3 ps of hold at FF with 10 ps of uncertainty, each behind seven
# hold buffers; in route-10's closure, one more BUFx2 on ce_data[69]'s path
# would have cost 28 ps at SS against 22.8 ps of setup slack
# (runs/route-10.rst). Each hold miss has the cells of its worst path take
# the next slower voltage (SL to L, L to R), most setup slack first, while
# the cell's output keeps ECO_VT_SETUP_MARGIN (ps, 2) of setup slack, no more
# pins go over their transition limit and the miss shrinks.
#
# A cell whose swap stays can take the next voltage again on a later pass
# (SL to L to R, or R to L to SL). In run route-12's closure with the port
# branch moved, each cell took one step only: the input paths from
# ce_data[403] and ce_data[407] into u_ingress/link_subband[3] and first kept
# -5.6 and -4.2 ps of hold with 9 ps of uncertainty, behind a BUFx6f and an
# AND2x6 that had each gone from SL to L, with 19.5 and 77.1 ps of setup
# slack at their outputs.
#
# No swap may take any pin's transition past the worst one before the pass
# (or past its limit where none is over): in run route-12b the second step of
# u_ingress/_2792_ (AND2x6, L to R) left the number of pins over the limit as
# it was, but took u_ingress/link_subband[0]/D, already over the stage's
# 110 ps, to 126.8 ps at SS, over sign-off's 120 ps. With this condition the
# same stage on the same closure kept that cell at L and took wire53800 to R
# instead (scratch run, 117.3 ps at that pin in a timing session with the
# sign-off constraints).
#
# A swap that fails its conditions goes back. The step writes 5_4_eco_vt.odb
# and its report 5_4_eco_vt.rpt. The swaps count against the instances that
# the ECO may touch (ECO_MAX_INSTANCES, with those that flow/eco.tcl touched).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set corners [sta::scenes]
if { [llength $corners] == 0 } {
  utl::error FLW 990 "No timing corner to read the extraction into"
}
foreach corner $corners {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

set report $::env(REPORTS_DIR)/5_4_eco_vt.rpt
set channel [open $report w]
close $channel
proc report_line { text } {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts $text
}

# Instances that flow/eco.tcl touched, from its report
set channel [open $::env(REPORTS_DIR)/5_4_eco.rpt]
set eco_report [read $channel]
close $channel
if { ![regexp {instances touched (\d+) of (\d+) allowed} $eco_report -> touched allowed] } {
  utl::error FLW 991 "5_4_eco.rpt gives no count of touched instances"
}
set budget [expr { $allowed - $touched }]
set setup_margin [expr { [env_var_exists_and_non_empty ECO_VT_SETUP_MARGIN] ? $::env(ECO_VT_SETUP_MARGIN) : 2 }]
set setup_target [expr { [env_var_exists_and_non_empty ECO_VT_SETUP_TARGET] ? $::env(ECO_VT_SETUP_TARGET) : 2 }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN] ? $::env(ECO_VT_HOLD_MARGIN) : 0 }]

proc pin_slack { pin side } {
  set value [get_property $pin slack_$side]
  if { ![string is double -strict $value] } {
    return 1e30
  }
  return $value
}

proc state { title } {
  report_line "\n$title"
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
  } {
    tee -append -file $::report $command
  }
  report_line "setup violations [sta::endpoint_violation_count max]"
  report_line "hold violations [sta::endpoint_violation_count min]"
  report_line "max slew violations [sta::max_slew_violation_count]"
}

# The cell of the next voltage, faster (max) or slower (min), or "" where
# there is none
proc other_cell { master side } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor] } {
    return ""
  }
  if { $side == "max" } {
    set order {R L L SL}
  } else {
    set order {SL L L R}
  }
  if { ![dict exists $order $flavor] } {
    return ""
  }
  set next [dict get $order $flavor]
  set cells [get_lib_cells ${stem}$next]
  if { [llength $cells] == 0 } {
    return ""
  }
  return [lindex $cells 0]
}

# Swaps for the misses of one side: max (setup, to the faster voltage) or
# min (hold, to the slower). A swap stays where the endpoint's slack grows,
# the cell's output keeps the other side's margin and no more pins go over
# their transition limit. An endpoint is done at target ps of slack.
proc swap_pass { side target other_margin } {
  set other [expr { $side == "max" ? "min" : "max" }]
  set tried [dict create]
  set slew_count [sta::max_slew_violation_count]
  set slew_worst [expr { min([sta::max_slew_check_slack], 0.0) }]
  for {set pass 1} {$pass <= 20} {incr pass} {
    # Path ends go stale once a cell is replaced, so each pass first takes
    # the endpoints' pins and their paths' instances, which stay. (Names hold
    # brackets, which get_cells and get_pins read as patterns.)
    set misses {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max [expr { $target - 1e-3 }] \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set insts {}
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst != "NULL" && [lsearch -exact $insts $inst] < 0 } {
          lappend insts $inst
        }
      }
      lappend misses [list [$path_end pin] $insts]
    }
    if { [llength $misses] == 0 } {
      break
    }
    set progress 0
    foreach miss $misses {
      lassign $miss endpoint insts
      if { [pin_slack $endpoint $side] >= $target } {
        continue
      }
      # Combinational cells of the worst path with another voltage. A path's
      # pins run back through the launch clock's tree, which is frozen.
      set candidates {}
      foreach inst $insts {
        set name [get_full_name $inst]
        if { [dict exists $tried $name] } {
          continue
        }
        set master [get_property $inst ref_name]
        if { [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] || [other_cell $master $side] == "" } {
          continue
        }
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        if { [llength $outputs] != 1 || [sta::is_clock [lindex $outputs 0]] } {
          continue
        }
        lappend candidates [list $inst [pin_slack [lindex $outputs 0] $other]]
        dict set tried $name 1
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        if { [llength $::swaps] >= $::budget } {
          break
        }
        lassign $candidate inst
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set before [pin_slack $endpoint $side]
        replace_cell $inst [other_cell $master $side]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set after [pin_slack $endpoint $side]
        set kept [pin_slack $output $other]
        set slews [sta::max_slew_violation_count]
        set slew_slack [sta::max_slew_check_slack]
        if { $after <= $before || $kept < $other_margin || $slews > $slew_count || $slew_slack < $slew_worst } {
          replace_cell $inst [lindex [get_lib_cells $master] 0]
          continue
        }
        lappend ::swaps [list $side $name $master [get_property $inst ref_name] $before $after $kept]
        # A kept swap leaves the cell free to take the voltage after it on a
        # later pass
        dict unset tried $name
        incr progress
        if { $after >= $target } {
          break
        }
      }
    }
    if { $progress == 0 } {
      break
    }
  }
}

set swaps {}
state "Before the swaps"
swap_pass max $setup_target $hold_margin
state "After the setup swaps"
swap_pass min 0 $setup_margin
state "After the hold swaps"

report_line "\nSwaps [llength $swaps] (budget left after flow/eco.tcl: $budget; setup target $setup_target ps,\
 hold margin $hold_margin ps, setup margin $setup_margin ps)"
foreach swap $swaps {
  lassign $swap side name from to before after kept
  set what [expr { $side == "max" ? "setup" : "hold" }]
  set guard [expr { $side == "max" ? "hold" : "setup" }]
  report_line [format "%s %s -> %s: endpoint %s %.1f -> %.1f ps, %s at its output %.1f ps" \
    $name $from $to $what $before $after $guard $kept]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_line "instances touched [expr { $touched + [llength $swaps] }] of $allowed allowed"
if { [llength $swaps] > $budget } {
  utl::error FLW 992 "The swaps exceed the ECO's budget"
}
write_db $::env(RESULTS_DIR)/5_4_eco_vt.odb
