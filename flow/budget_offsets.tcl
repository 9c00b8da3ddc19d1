# Port budgets at each corner's own mean clock arrival
#
# Sourced by flow/cts_post.tcl once the tree is built, balanced and legal,
# before repair. The constraints refer each port budget to the register
# whose clock arrives nearest the mean of all registers (the sign-off
# procedure at_mean_arrival). Sign-off measures one corner at a time, so it
# takes the register nearest that corner's mean. The flow has the slow and
# the fast corner in one session and gets one register for both, the one
# nearest both means at once; on run route-6 it came 16 ps before the slow
# mean and 11 ps before the fast one, so the flow read the inputs' setup
# 16 ps better and their hold 11 ps worse than sign-off, strung hold buffers
# on ce_data, and sign-off then missed setup there by 23.6 ps.
#
# A second reference pin cannot mend it: OpenSTA keeps one reference pin for
# a port and clock edge, the one read last, for -min and -max alike (seen
# with sta on a three-flop netlist, and in run eco-6, whose rewritten
# constraints gave both sides the slow register). Each budget instead moves
# by its own corner's offset of the reference register from the mean: a
# -max budget by the slow corner's, a -min budget by the fast corner's, an
# input delay by the offset itself and an output delay by its negative. The
# flow then reads each corner's port timing against that corner's mean, as
# sign-off does. The offsets are measured here on the tree as built with
# estimated wires; ORFS writes the moved budgets into 4_cts.sdc, which the
# later stages read. Sign-off reads the modes' own constraints, which this
# script does not touch.
#
# Writes 4_cts_budgets.rpt. A budget line with a reference pin that does not
# parse, a clock without both corners, or no such line at all stops the run.

source /opt/signoff/sdc.tcl

set budget_before $::env(OBJECTS_DIR)/4_cts_budgets_before.sdc
write_sdc -no_timestamp $budget_before
set channel [open $budget_before]
set sdc_lines [split [read $channel] \n]
close $channel

set budget_report [open $::env(REPORTS_DIR)/4_cts_budgets.rpt w]
set offsets [dict create]
set port_clocks [dict create]
set moved 0
foreach line $sdc_lines {
  if { [string first -reference_pin $line] < 0 } {
    continue
  }
  if { ![regexp {^set_(input|output)_delay (-?[0-9.eE+-]+) (.*)$} $line -> kind value rest]
       || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]
       || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference] } {
    close $budget_report
    utl::error FLW 961 "Unparsed port budget with a reference pin: $line"
  }
  if { ![regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> port] } {
    close $budget_report
    utl::error FLW 966 "Port budget on no single port: $line"
  }
  if { [dict exists $port_clocks $port] && [dict get $port_clocks $port] != $clock } {
    close $budget_report
    utl::error FLW 967 "Port $port has budgets on two clocks, which this script would drop: $line"
  }
  dict set port_clocks $port $clock
  set has_min [regexp {(^| )-min( |$)} $rest]
  set has_max [regexp {(^| )-max( |$)} $rest]
  if { $has_min && $has_max } {
    close $budget_report
    utl::error FLW 962 "Port budget names both -min and -max: $line"
  }
  if { !$has_min && !$has_max } {
    set sides {min max}
  } else {
    set sides [expr { $has_min ? "min" : "max" }]
  }

  if { ![dict exists $offsets $clock] } {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [lsort [dict keys $means]] != {fast slow} } {
      close $budget_report
      utl::error FLW 963 "Clock $clock has means at corners [dict keys $means], not slow and fast"
    }
    set latency [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1]
    foreach {corner side} {slow max fast min} {
      if { ![dict exists $latency $clock $corner] } {
        close $budget_report
        utl::error FLW 964 "Reference pin $reference has no upright $clock latency at $corner"
      }
      set mean_ps [sta::time_sta_ui [dict get $means $corner]]
      set latency_ps [sta::time_sta_ui [dict get $latency $clock $corner]]
      dict set offsets $clock $side [expr { $mean_ps - $latency_ps }]
      puts $budget_report [format "%-9s %-5s reference %s latency %.2f ps, mean %.2f ps, offset %+.2f ps" \
        $clock $corner $reference $latency_ps $mean_ps [expr { $mean_ps - $latency_ps }]]
    }
  }

  set command_rest [regsub -all {(^| )-(min|max)(?= |$)} $rest {}]
  foreach side $sides {
    set offset [dict get $offsets $clock $side]
    set new_value [expr { $kind == "input" ? $value + $offset : $value - $offset }]
    # Without -add_delay the command replaces the side's value; with it,
    # OpenSTA adds a second delay and keeps the old one beside it (seen on the
    # three-flop netlist), so a port must have budgets on one clock only.
    set command "set_${kind}_delay [format %.4f $new_value] -$side [regsub -all { -add_delay} $command_rest {}]"
    eval $command
    incr moved
  }
}
if { $moved == 0 } {
  close $budget_report
  utl::error FLW 965 "No port budget with a reference pin was found"
}
puts $budget_report "budgets moved $moved"
close $budget_report
utl::info FLW 960 "Moved $moved port budgets to each corner's mean clock arrival ([dict size $offsets] clocks)."
