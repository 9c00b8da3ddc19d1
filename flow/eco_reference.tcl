# Reference pins for the port budgets of the ECO, one for each side
#
# Sourced by flow/eco.tcl in its extraction session, once the extracted
# parasitics are read. The constraints take, for each clock, the register
# whose clock arrives nearest the mean of all registers (the sign-off
# procedure at_mean_arrival). With the slow and the fast corner in one session
# that is one register for both corners, the one nearest both means at once,
# and on run route-6 it was 16 ps early at the slow corner and 11 ps early at
# the fast one: the flow read the inputs' setup 16 ps better and their hold
# 11 ps worse than sign-off, which measures one corner at a time
# (runs/route-6.rst). Here each corner gets the register nearest its own mean:
# the slow one serves the -max budgets, the fast one the -min budgets.
# Writes ECO_REFERENCE_FILE with lines 'clock side pin offset mean' (ps).

source /opt/signoff/sdc.tcl

set sides {slow max fast min}
set channel [open $::env(ECO_REFERENCE_FILE) w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    utl::error FLW 955 "No clock arrival was measured for $name"
  }
  if { [lsort [dict keys $means]] != {fast slow} } {
    utl::error FLW 956 "Corners [dict keys $means] are not slow and fast"
  }
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if { ![dict exists $rising $name $corner] } {
        continue
      }
      set offset [expr { abs([dict get $rising $name $corner] - $mean) }]
      lappend ranked [list $offset [sta::get_full_name $pin]]
    }
    if { ![llength $ranked] } {
      utl::error FLW 957 "No register of $name has an upright clock at $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin
    puts $channel [list $name [dict get $sides $corner] $pin \
      [format %.2f [expr { $offset * 1e12 }]] [format %.2f [expr { $mean * 1e12 }]]]
  }
}
close $channel
