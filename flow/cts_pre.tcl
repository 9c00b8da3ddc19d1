# Before the clock tree: wire estimate, and the clock split into branches

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 and
# above, which has about 19.
set_wire_rc -clock -layer M5

# Branches
# The tree builder hangs the two clock gates at the bottom of an H-tree and
# then pads every other branch to match, which gave 750 ps of insertion at SS.
# Instead the gates stay on the clock pin's own net, and the ungated flops and
# the SRAMs get a root buffer and net of their own. The SRAMs then arrive
# about 45 ps before the flops at SS, short of the 45 ps at FF that the plan
# asks for: moving them up the branch by two buffers made them later, through
# the longer wire.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + 2 * [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getHeight]}]

proc clock_branch {block name sinks x y} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master ${name}_root]
  [$buffer findITerm A] connect [[$block findBTerm clk] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set gate_pins {}
set sram_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
if {[llength $sram_pins] != 12 || [llength $gate_pins] != 2} {
  utl::error FLW 950 "clk reaches [llength $sram_pins] SRAMs and [llength $gate_pins] clock gates, expected 12 and 2"
}
# Port registers
# The port budgets count from the mean clock arrival of the flops, so the
# flops behind the ce_ and rpt_ inputs and in front of every output must
# arrive at that mean. On the ungated tree they came 148 ps apart at SS in
# run route-3, and the ce_data capture flops, clocked late at the west edge,
# missed hold by 14.5 ps at FF. The ce_ column therefore gets a branch of its
# own (below). They are found as the own clock check finds them: forward
# from the inputs and backward from the outputs through wires and gates.
sta::find_timing_cmd 1
proc port_trace {start direction} {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set vertex [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set key [get_full_name [$vertex pin]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$direction eq "backward" && $role eq "Reg Clk to Q"} {
        lappend found [get_full_name [[$edge from_pin] instance]]
      } elseif {$role in {wire combinational}} {
        lappend queue [expr {$direction eq "forward" ? [$edge to] : [$edge from]}]
      }
    }
    $edges finish
    if {$direction eq "forward" && [[$vertex pin] instance] ne "NULL" && [[$vertex pin] instance] ne ""} {
      lappend found [get_full_name [[$vertex pin] instance]]
    }
  }
  return $found
}
set port_instances [dict create]
foreach port [concat [get_ports {ce_* rpt_*}] [all_outputs]] {
  set direction [expr {[get_property $port direction] eq "input" ? "forward" : "backward"}]
  foreach vertex [[sta::find_pin [get_full_name $port]] vertices] {
    foreach name [port_trace $vertex $direction] {
      # OpenSTA's names carry no escapes before brackets, the database's do
      dict set port_instances [string map {\\ {}} $name] 1
    }
  }
}
set port_pins {}
set other_pins {}
foreach iterm $flop_pins {
  if {[dict exists $port_instances [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend port_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
if {[llength $port_pins] < 400} {
  utl::error FLW 952 "Found [llength $port_pins] port registers on the ungated clock, expected at least the 408 ce_data flops."
}
set flop_pins $other_pins

# The SRAMs get a branch of their own too, so that flow/cts_balance.tcl can
# set their offset from the flops once the trees are built.
set free_net [clock_branch $block clk_free $flop_pins $root_x $root_y]
# SRAM clock
# The tree builder clones a branch's root buffer for sinks far from the rest
# and leaves the clones' nets without a tree: listed with the tree's nets,
# the twelve SRAMs came six on the branch and six on a clone straight off the
# clock pin's net. The SRAMs therefore get a clock of their own instead: a
# root buffer in the middle of the core and one buffer for each row at the
# middle of its clock pins. The wire repair after the tree puts repeaters on
# the long nets, and flow/cts_balance.tcl pads the root.
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_pins {}
set south_pins {}
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2 > $core_mid_y} {
    lappend north_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}
if {[llength $north_pins] != 6 || [llength $south_pins] != 6} {
  utl::error FLW 953 "Expected six SRAMs in each row, found [llength $north_pins] north and [llength $south_pins] south."
}
proc pins_center {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set sram_net [clock_branch $block clk_sram {} $core_mid_x $core_mid_y]
foreach row {north south} {
  set row_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set row_net [odb::dbNet_create $block clk_sram_$row]
  $row_net setSigType CLOCK
  foreach iterm [set ${row}_pins] {
    $iterm disconnect
    $iterm connect $row_net
  }
  set row_buffer [odb::dbInst_create $block $row_master clk_sram_${row}_buffer]
  [$row_buffer findITerm A] connect $sram_net
  [$row_buffer findITerm Y] connect $row_net
  # Beside the row, on the side of the logic
  lassign [pins_center [set ${row}_pins]] row_x row_y
  set edges [lmap iterm [set ${row}_pins] {expr {$row eq "north" ? [[[$iterm getInst] getBBox] yMin] : [[[$iterm getInst] getBBox] yMax]}}]
  set gap [expr {3 * [$row_master getHeight]}]
  set row_y [expr {$row eq "north" ? [tcl::mathfunc::min {*}$edges] - $gap : [tcl::mathfunc::max {*}$edges] + $gap}]
  $row_buffer setLocation $row_x $row_y
  $row_buffer setPlacementStatus PLACED
}
# The port registers form two groups: the ce_ capture flops in a column along
# the west pins, and the report and output registers near the east pins. On
# one net the tree builder took only 76 of the 486 as sinks and left the
# west column hanging from one leaf, whose wire repair then chained 13
# repeaters (run route-5: the ce_ inputs missed setup by 220.6 ps and hold
# by 150.3 ps). On nets of their own it took all of them. A first split at
# 30 um from the core's west edge put the reset synchronizer's last stage,
# which lies between the groups, on the east branch far from its leaves, 98 ps
# from the mean at SS in run route-7. Each register therefore goes to the
# branch whose centre lies nearest, starting from that split.
set west_limit [expr {[$core xMin] + 30 * [$block getDbUnitsPerMicron]}]
set west_pins {}
set east_pins {}
foreach iterm $port_pins {
  if {[lindex [[$iterm getInst] getLocation] 0] < $west_limit} {
    lappend west_pins $iterm
  } else {
    lappend east_pins $iterm
  }
}
for {set pass 0} {$pass < 5 && [llength $west_pins] && [llength $east_pins]} {incr pass} {
  lassign [pins_center $west_pins] west_x west_y
  lassign [pins_center $east_pins] east_x east_y
  set west_pins {}
  set east_pins {}
  foreach iterm $port_pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $west_x) + abs($y - $west_y) <= abs($x - $east_x) + abs($y - $east_y)} {
      lappend west_pins $iterm
    } else {
      lappend east_pins $iterm
    }
  }
}
# A port register with no other within 30 um of it gets only a long leaf of
# its own on a port branch, as the reset synchronizer's last stage did in the
# trial of these branches on route-7's netlist (106 ps after the flops' mean
# at SS). It goes on the ungated flops' tree, whose leaves cover the core and
# arrive at the flops' common time.
set stray_limit [expr {30 * [$block getDbUnitsPerMicron]}]
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stray_pins {}
foreach group {west_pins east_pins} {
  set kept {}
  foreach iterm [set $group] {
    lassign [pin_point $iterm] x y
    set alone 1
    foreach other [set $group] {
      if {$other eq $iterm} {
        continue
      }
      lassign [pin_point $other] other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) <= $stray_limit} {
        set alone 0
        break
      }
    }
    if {$alone} {
      lappend stray_pins $iterm
    } else {
      lappend kept $iterm
    }
  }
  set $group $kept
}
foreach iterm $stray_pins {
  $iterm disconnect
  $iterm connect $free_net
  lappend flop_pins $iterm
  utl::info FLW 955 "Port register [[$iterm getInst] getName] lies apart from the other port registers and goes on clk_free."
}
if {[llength $west_pins] < 400} {
  utl::error FLW 954 "Found [llength $west_pins] port registers along the west edge, expected at least the 408 ce_data flops."
}
# The other port registers, at the east edge and beside the clock pin on the
# south edge, lie over 100 um apart. On a branch of their own, rooted beside
# the clock pin, they came up to 77.8 ps from their mean at SS in run
# route-12 (two leaves, a chain of five repeaters to the east edge and 15
# root buffers); moved to the nearest leaves of the ungated tree they came
# within 36.7 ps (route-12b). They therefore join the ungated flops' tree
# here, whose leaves cover the core and which the tree builder clusters with
# its other sinks.
foreach iterm $east_pins {
  $iterm disconnect
  $iterm connect $free_net
  lappend flop_pins $iterm
}
clock_branch $block clk_ports_west $west_pins $root_x $root_y
utl::info FLW 951 "clk split: [llength $gate_pins] gates on the pin's net, [llength $flop_pins] flops on clk_free ([llength $east_pins] of them port registers away from the west column), [llength $west_pins] port registers on clk_ports_west, [llength $sram_pins] SRAMs on clk_sram."

# Sinks and roots of each branch, for the balancing after the tree
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set ::luffing_branches [dict create]
dict set ::luffing_branches free [dict create kind flops root clk_free_root/A sinks [lmap iterm $flop_pins {pin_name $iterm}]]
dict set ::luffing_branches sram [dict create kind srams root clk_sram_root/A sinks [lmap iterm $sram_pins {pin_name $iterm}]]
dict set ::luffing_branches ports_west [dict create kind ports root clk_ports_west_root/A sinks [lmap iterm $west_pins {pin_name $iterm}]]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set sinks {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] == "CLOCK"} {
      if {[$load getInst] != $gate} {
        lappend sinks [pin_name $load]
      }
    }
  }
  dict set ::luffing_branches [$gate getName] [dict create kind flops root [pin_name $iterm] sinks $sinks]
}

# Fetch gate delay
# The fetch gate's subtree is three buffers deep against seven for the lanes
# and the ungated flops, so its flops came 190 ps early at SS in the trial
# tree. A chain of buffers in front of the gate makes up most of that.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  if {![string match *fetch* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set k 0} {$k < $::env(FETCH_CLOCK_DELAY)} {incr k} {
    set net [odb::dbNet_create $block fetch_clock_delay_${k}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master fetch_clock_delay_$k]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# One tree under each branch and each gate
set branch_nets [list clk_free clk_ports_west [[[$block findBTerm ctrl_clk] getNet] getName]]
foreach iterm $gate_pins {
  lappend branch_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
# Clustered four to a leaf across 110 um, the SRAM clock pins saw 229 ps of
# transition, so their clusters are kept to 40 um. With buffers every 60 um
# and clusters of up to 50 um, 444 clock pins of route-7's placement were
# over 60 ps at SS on estimated wires (worst 132 ps). Buffers every 30 um and
# flop clusters of 10 within 30 um took that to 205 pins, and the 60 um wire
# repair after the tree to 147 (worst 77 ps).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_max_diameter 40 -buf_list $::env(LUFFING_CTS_BUFFERS) -clk_nets $branch_nets]
