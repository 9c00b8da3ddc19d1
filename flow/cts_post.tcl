# After the clock tree: cloned roots, long clock wires, port budgets on the built tree, then repair

# Cloned roots
# The tree builder clones a branch's root (a buffer or a clock gate) for sinks
# that lie apart from the rest, and the clone's net gets no tree: the one
# port register kept away from the pins came 420 ps before the other port
# registers (run cts-3). Each such sink moves to the nearest leaf net of its
# own branch, and the emptied clone goes.
proc branch_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
set block [ord::get_db_block]
set moved_sinks 0
set removed_clones 0
foreach net [$block getNets] {
  if {![string match clonenet_* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    utl::error FLW 970 "Cloned clock net [$net getName] has no driver."
  }
  set clone [$driver getInst]
  if {![regsub {^clone_\d+_} [$clone getName] {} original_name]} {
    utl::error FLW 971 "Driver [$clone getName] of [$net getName] is not a clone."
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 972 "Clone [$clone getName] has no original $original_name."
  }
  set branch [[$original findITerm [[$driver getMTerm] getName]] getNet]
  set leaves [lmap leaf [branch_leaves $branch] {list $leaf [[[net_driver $leaf] getInst] getBBox]}]
  if {![llength $leaves]} {
    utl::error FLW 973 "Branch [$branch getName] of [$original getName] has no leaf net."
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance 0
    foreach item $leaves {
      lassign $item leaf leaf_box
      set distance [expr {abs([$box xMin] - [$leaf_box xMin]) + abs([$box yMin] - [$leaf_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
  foreach iterm [$clone getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $net
  incr removed_clones
}
utl::info FLW 974 "Moved $moved_sinks sinks of $removed_clones cloned clock roots to their branches' leaf nets."

# Register port clock
# The constraints drive every input from a BUFx2, and the tree builder puts
# the root of ctrl_clk's tree about 50 um from its pin at the east edge
# (a buffer put beside the pin before the tree went there too). The BUFx2
# then drove that wire at 84.4 ps at SS on estimated wires, over the 60 ps
# clock transition. A buffer beside the pin, added once the tree stands,
# takes that wire; the port budgets below are measured with it.
set ctrl_bterm [$block findBTerm ctrl_clk]
set ctrl_port_net [$ctrl_bterm getNet]
set ctrl_tree_net [odb::dbNet_create $block ctrl_clk_tree]
$ctrl_tree_net setSigType CLOCK
foreach iterm [$ctrl_port_net getITerms] {
  $iterm disconnect
  $iterm connect $ctrl_tree_net
}
set ctrl_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ctrl_buffer [odb::dbInst_create $block $ctrl_master ctrl_clk_root]
[$ctrl_buffer findITerm A] connect $ctrl_port_net
[$ctrl_buffer findITerm Y] connect $ctrl_tree_net
set ctrl_core [$block getCoreArea]
set ctrl_box [$ctrl_bterm getBBox]
set ctrl_x [expr {min([$ctrl_box xMin], [$ctrl_core xMax] - [$ctrl_master getWidth])}]
set ctrl_y [expr {max([$ctrl_core yMin], min([$ctrl_box yMin], [$ctrl_core yMax] - [$ctrl_master getHeight]))}]
$ctrl_buffer setLocation $ctrl_x $ctrl_y
$ctrl_buffer setPlacementStatus PLACED
estimate_parasitics -placement

# The tree's last level drove up to ten leaf buffers over 120 um of wire, at
# 180 ps of transition in run cts-1. Repeaters every 50 um brought every clock
# pin under 85 ps there, but repeaters inside the tree's levels unbalance it:
# with them every 35 um, flops of one branch came up to 230 ps apart (cts-4),
# and a chain of ten repeaters stood on the clock pin's own net. Only wires
# over 100 um, such as the SRAMs' rows and the nets to the clock gates, get
# them now; the tree builder's own wire repair stays. At 100 um the sparse
# leaves of the ungated flops kept 120 ps of transition in run route-7, so
# the limit is 60 um, and the branch balance below runs after it.
repair_clock_nets -max_wire_length $::env(LUFFING_CLOCK_WIRE_LENGTH)

# The port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LUFFING_SDC)
source $::env(LUFFING_FLOW_DIR)/repair_targets.tcl
estimate_parasitics -placement

# Clock nets whose loads see too slow an edge get their loads split
source $::env(LUFFING_FLOW_DIR)/cts_slew.tcl

# Subtrees that the repeaters and the split made late get their siblings padded
source $::env(LUFFING_FLOW_DIR)/cts_subtree.tcl

# Depth of each flop branch: the tree builder gives all sinks of a branch the
# same number of levels, and the wire repair adds a few. Run route-5's port
# branch spread from 2 to 14 buffers, since the builder had left 411 of its
# sinks on one leaf (route-4: at most 3 apart in every branch). A spread over
# six levels stops the run here. With the wire repair at 60 um the ungated
# flops of route-7's netlist spread from 10 to 15 levels (39 sinks at 15).
proc branch_depths {net depth} {
  set depths {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set depths [concat $depths [branch_depths [$out getNet] [expr {$depth + 1}]]]
      }
    } else {
      lappend depths $depth
    }
  }
  return $depths
}
set depth_report [open $::env(REPORTS_DIR)/4_cts_depth.rpt w]
dict for {name branch} $::luffing_branches {
  if {[dict get $branch kind] eq "srams"} {
    continue
  }
  set root_pin [dict get $branch root]
  set root [[ord::get_db_block] findInst [string range $root_pin 0 [expr {[string last / $root_pin] - 1}]]]
  if {[string match ICG* [[$root getMaster] getName]]} {
    set branch_net [[$root findITerm GCLK] getNet]
  } else {
    set branch_net [[$root findITerm Y] getNet]
  }
  set depths [branch_depths $branch_net 0]
  set counts [dict create]
  foreach depth $depths {
    dict incr counts $depth
  }
  set low [tcl::mathfunc::min {*}$depths]
  set high [tcl::mathfunc::max {*}$depths]
  puts $depth_report [format "%-40s %6d sinks, levels %d to %d: %s" $name [llength $depths] $low $high \
    [lsort -integer -stride 2 -index 0 $counts]]
  if {$high - $low > 6} {
    close $depth_report
    utl::error FLW 975 "Clock branch $name spreads from $low to $high levels, see $::env(REPORTS_DIR)/4_cts_depth.rpt."
  }
}
close $depth_report

# Branch balance and the SRAM offset, then legal places for the new buffers
source $::env(LUFFING_FLOW_DIR)/cts_balance.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets at each corner's own mean arrival, as sign-off reads them
source $::env(LUFFING_FLOW_DIR)/budget_offsets.tcl

# Tree as built
set report $::env(REPORTS_DIR)/4_cts_tree.rpt
tee -file $report {report_clock_latency -digits 1}
tee -append -file $report {report_clock_skew -digits 1}

# Repair
# Setup and hold at both corners, on the tree and the new port budgets. A
# first pass on a design that misses setup far repairs hold alone.
if {$::env(LUFFING_REPAIR_SETUP)} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
source $::env(LUFFING_FLOW_DIR)/hold_origin.tcl
tag_hold_buffers cts
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -digits 1}
