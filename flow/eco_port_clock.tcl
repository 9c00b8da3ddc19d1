# Port registers of the east port branch onto the ungated tree's leaves
#
# Not part of the flow: the tree stage now puts these registers on the
# ungated tree itself (flow/cts_pre.tcl), so the routed base has no clk_ports
# branch. Kept for the closure of run route-12b and route-12c, which sourced
# it from flow/eco.tcl up to commit 1508ed5 (on the routed database, before
# the port budgets were measured and before repair, with the incremental
# global route started, so that the nets changed here were routed again with
# the repair's).
#
# The tree stage (flow/cts_pre.tcl) puts the port registers that are not in
# the ce_ column along the west pins on a branch of their own, clk_ports. In
# run route-12 that branch held 75 registers: the report registers at the
# east edge and six ingress and store registers beside the clock pin on the
# south edge, over 100 um apart. Its root stands beside the clock pin, where
# the tree stage puts every branch's root, the tree builder put both leaf
# buffers there too, the tree stage's wire repair chained five repeaters
# from one leaf to the east edge, and the branch balance padded the root
# with 15 buffers. Sign-off read the port registers up to 77.8 ps from their
# mean clock arrival at SS (limit 45.2 ps): three ingress registers on one
# leaf 78 ps early, the registers on the other leaf and behind the repeaters
# up to 69 ps late.
#
# The ungated tree's leaves cover the core, and the tree stage's balance
# (flow/cts_balance.tcl) brings the flop branches, the west port branch among
# them, to its arrival; flow/cts_pre.tcl already puts a port register that
# lies apart on that tree. Each register of the branch therefore moves to the nearest leaf net of clk_free
# that has room (at most ECO_PORT_LEAF_EXTRA registers more than it drove,
# default 2), and every buffer of the emptied branch goes, from its root's
# padding down to the repeaters. A register with no such leaf within
# ECO_PORT_LEAF_DISTANCE um (default 40) stops the stage.
#
# Sets ::port_clock_removed to the number of buffers removed, which the
# closure adds to the instances it touched.

set port_clock_removed 0
set port_branch [$block findNet clk_ports]
if { $port_branch == "NULL" } {
  report_line "port branch clk_ports absent: no port register moved"
  return
}

proc port_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc port_is_tree_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Buffers and sink pins below a clock net, through buffers only
proc port_tree_below { net } {
  set buffers {}
  set sinks {}
  set nets {}
  set queue [list $net]
  while { [llength $queue] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [port_is_tree_buffer $inst] } {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend queue $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks $nets]
}

# The branch from its root's padding down
set root [$block findInst clk_ports_root]
if { $root == "NULL" || [[$root findITerm Y] getNet] != $port_branch } {
  utl::error FLW 990 "clk_ports is not driven by clk_ports_root"
}
set padding {}
set padding_nets {}
set above [$root findITerm A]
while { 1 } {
  set net [$above getNet]
  set driver [port_net_driver $net]
  if { $driver == "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    break
  }
  set inst [$driver getInst]
  if { ![string match clock_balance_* [$inst getName]] || ![port_is_tree_buffer $inst] } {
    break
  }
  lappend padding $inst
  lappend padding_nets $net
  set above [$inst findITerm A]
}
lassign [port_tree_below $port_branch] branch_buffers port_sinks branch_nets
foreach iterm $port_sinks {
  if { [[$iterm getMTerm] getSigType] != "CLOCK" && [[$iterm getMTerm] getName] != "CLK" } {
    utl::error FLW 991 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the port branch is not a clock pin"
  }
}

# Leaf nets of clk_free with the number of sinks each drives
set free_net [$block findNet clk_free]
if { $free_net == "NULL" } {
  utl::error FLW 992 "clk_free is missing"
}
lassign [port_tree_below $free_net] free_buffers free_sinks free_nets
set leaves {}
foreach net $free_nets {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" && ![port_is_tree_buffer [$iterm getInst]] } {
      incr count
    }
  }
  if { $count > 0 } {
    set box [[[port_net_driver $net] getInst] getBBox]
    lappend leaves [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $count]
  }
}
if { ![llength $leaves] } {
  utl::error FLW 993 "clk_free has no leaf net"
}

set leaf_extra [expr { [env_var_exists_and_non_empty ECO_PORT_LEAF_EXTRA] ? $::env(ECO_PORT_LEAF_EXTRA) : 2 }]
set leaf_distance [expr { [env_var_exists_and_non_empty ECO_PORT_LEAF_DISTANCE] ? $::env(ECO_PORT_LEAF_DISTANCE) : 40 }]
set dbu [$block getDbUnitsPerMicron]
set added [dict create]
set moves {}
foreach iterm [lsort -command { apply {{a b} {
    string compare [[$a getInst] getName] [[$b getInst] getName]
  }} } $port_sinks] {
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y count
    set name [$net getName]
    if { [dict exists $added $name] && [dict get $added $name] >= $leaf_extra } {
      continue
    }
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $best == "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName]) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" || $best_distance > $leaf_distance * $dbu } {
    utl::error FLW 994 "No leaf of clk_free with room within $leaf_distance um of [[$iterm getInst] getName]"
  }
  dict incr added [$best getName]
  lappend moves [list $iterm $best $best_distance]
}
foreach move $moves {
  lassign $move iterm net distance
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
  report_line [format "port register %s moved from %s to %s, %.1f um from its driver" \
    [[$iterm getInst] getName] $from [$net getName] [expr { $distance / double($dbu) }]]
}

# The emptied branch
foreach inst [concat $branch_buffers [list $root] $padding] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      $iterm disconnect
    }
  }
}
foreach inst [concat $branch_buffers [list $root] $padding] {
  odb::dbInst_destroy $inst
  incr port_clock_removed
}
foreach net [concat $branch_nets $padding_nets] {
  if { [llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0 } {
    utl::error FLW 995 "Net [$net getName] of the port branch still has terminals"
  }
  odb::dbNet_destroy $net
}
report_line "port registers moved to clk_free leaves [llength $moves] (onto [dict size $added] leaves)"
report_line "port branch buffers removed $port_clock_removed ([llength $padding] padding, 1 root, [llength $branch_buffers] in the tree)"
