# After detailed placement: setup repair, supplies of the new cells, and the link cells' reach

# Setup repair
# Placement alone left the chain ends, the ready loop and the reset fanout up
# to 244 ps short (run place-6), which only the repair after the tree took up.
# Repaired here, on wires estimated from placement and ideal clocks, the
# placed figure counts those paths as they will be built, and the tree stage
# starts nearer closure. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 931 "Placement violations after setup repair: [check_placement -verbose]."

# Buffers from the resizer and the scan stitch join the grid
global_connect
estimate_parasitics -placement

# Link reach
# Each ce_* pin against the farthest flop that it meets through repeaters and
# one level of logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set worst 0
set worst_port ""
foreach bterm [$block getBTerms] {
  if {![string match ce_* [$bterm getName]]} {
    continue
  }
  set input [expr {[$bterm getIoType] == "INPUT"}]
  set pin_box [$bterm getBBox]
  set nets [list [$bterm getNet]]
  set logic_levels 1
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {$logic_levels == 0} {
          continue
        }
        set logic_levels 0
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next == "NULL" || [$next getSigType] != "SIGNAL"} {
          continue
        }
        if {$input && [$other isOutputSignal]} {
          lappend nets $next
        }
        # Behind the ready flop's gate, the reset net with its many loads is not the link
        if {!$input && [$other isInputSignal] && [llength [$next getITerms]] <= 9} {
          lappend nets $next
        }
      }
    }
  }
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_port "[$bterm getName] to [$flop getName]"
    }
  }
}
utl::info FLW 930 [format "Farthest link flop %.1f um from its pin: %s" [expr {double($worst) / $dbu}] $worst_port]

# Placed timing
# Both corners are loaded, and setup binds at the slow one.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_checks -path_delay max -fields {slew cap fanout} -digits 1}

# The link's budget paths
set link_inputs [get_ports {ce_valid ce_data[*]}]
tee -append -file $report [list report_checks -path_delay max -from $link_inputs -digits 1]
tee -append -file $report [list report_checks -path_delay max -to [get_ports ce_ready] -digits 1]
