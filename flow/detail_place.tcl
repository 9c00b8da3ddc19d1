# After detailed placement: supplies of the new cells, and the link cells' reach

# Buffers from the resizer and the scan stitch join the grid
global_connect

# Link reach
# Each ce_* pin against the farthest flop that it meets before or after one
# level of buffers and ingress logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set worst 0
set worst_port ""
foreach bterm [$block getBTerms] {
  if {![string match ce_* [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set nets [list [$bterm getNet]]
  set flops {}
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set forward [expr {[$bterm getIoType] == "INPUT" && [$iterm isInputSignal]}]
        set backward [expr {[$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$forward && !$backward} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL"
              && (($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal]))} {
            lappend next_nets [$other getNet]
          }
        }
      }
    }
    set nets $next_nets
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
