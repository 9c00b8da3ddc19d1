# After the tree and its wire repair: clock nets whose loads see too slow an edge get their loads split
#
# The worst clock pins of the routed design were the inputs of leaf buffers
# on the bottom nets of the ungated flops' H-tree. The tree builder stops
# splitting a region at 15 sinks, and where flops crowd, one BUFx12f drove
# 13 to 23 leaf-buffer inputs of 2.26 fF each over 30 to 50 um of wire, 55
# to 69 fF. At SS a BUFx12f gives about 1.04 ps of output transition per fF,
# so on route-12's placement 18 such nets of clk_free and lane_clk were over
# 60 ps on the tree stage's estimated wires (worst 88.9 ps, 76 nets over
# 45 ps), and the routed design reached 119.4 ps (run route-12c). The wire
# repair after the tree splits only wires over 60 um, and the subtree
# balance only adds delay.
#
# Here every clock net whose worst load transition at SS, on the tree
# stage's estimated wires (M5), is over clock_slew_target (40 ps, which
# leaves 20 ps for the routed wires) gets a stronger driver, up the ladder
# below. A net still over with the ladder's top cell on it has its loads
# grouped by place (at most clock_slew_group loads a group, seeded from the
# load farthest from the driver), and each group of two or more loads gets a
# buffer of its own at the group's centre, driven from the net. Each round
# measures again, at most clock_slew_rounds times. A split deepens its
# groups by one level, so this runs before the subtree balance
# (flow/cts_subtree.tcl), which pads the siblings. A port's own net is left
# alone: flow/cts_post.tcl puts a buffer beside the register port's clock pin.
#
# ORFS sources hooks inside a procedure, so the settings are global.

set ::clock_slew_target $::env(LUFFING_CLOCK_SLEW_TARGET)
set ::clock_slew_group $::env(LUFFING_CLOCK_SLEW_GROUP)
set clock_slew_rounds 6
# Drivers are first swapped up this ladder, whose cells have the same input
# capacitance (2.26 fF) and at SS give about 1.04, 0.81 and 0.63 ps of output
# transition per fF of load; a net still over with BUFx24 on it is split,
# each group under a BUFx24.
set ::clock_slew_ladder {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# (A smaller buffer on an over net, such as a repeater of the wire repair,
# goes to the ladder's first cell.)
foreach name $::clock_slew_ladder {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    utl::error FLW 976 "No cell $name for the clock transition repair."
  }
}
set ::clock_slew_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc clock_slew_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst transition (ps) over a net's load pins
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 977 "Clock pin $name is not in the timing graph."
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Groups of loads: seeds spread from the load farthest from the driver, then
# a few rounds of moving each load to the nearest centre; loads are taken in
# name order, so the result repeats
proc clock_slew_groups {driver_point loads count} {
  set points [lmap iterm $loads {clock_slew_point $iterm}]
  lassign $driver_point dx dy
  set seeds {}
  set far -1
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far} {
      set far $distance
      set first $index
    }
    incr index
  }
  lappend seeds [lindex $points $first]
  while {[llength $seeds] < $count} {
    set far -1
    foreach point $points {
      lassign $point x y
      set near ""
      foreach seed $seeds {
        lassign $seed sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$near eq "" || $distance < $near} {
          set near $distance
        }
      }
      if {$near > $far} {
        set far $near
        set pick $point
      }
    }
    lappend seeds $pick
  }
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set k 0
      foreach seed $seeds {
        lassign $seed sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set seeds [lmap group $members seed $seeds {
      if {![llength $group]} {
        set seed
      } else {
        set xs [lmap i $group {lindex $points $i 0}]
        set ys [lmap i $group {lindex $points $i 1}]
        list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
             [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      }
    }]
  }
  return [list $members $seeds]
}

# The driving pin of a net, or "" for a port
proc clock_slew_driver {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The next stronger buffer of the ladder, or "" at its top or for another cell
proc clock_slew_stronger {master} {
  set index [lsearch -exact $::clock_slew_ladder [$master getName]]
  if {$index < 0 && [regexp {^BUFx} [$master getName]]} {
    # A smaller buffer, such as the wire repair's repeaters, starts the ladder
    return [[ord::get_db] findMaster [lindex $::clock_slew_ladder 0]]
  }
  if {$index < 0 || $index == [llength $::clock_slew_ladder] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $::clock_slew_ladder [expr {$index + 1}]]]
}

proc clock_slew_split {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 2} {
    return 0
  }
  set loads [lsort -command {apply {{a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
  }}} $loads]
  set count [expr {max(2, ([llength $loads] + $::clock_slew_group - 1) / $::clock_slew_group)}]
  lassign [clock_slew_groups [clock_slew_point $driver] $loads $count] members centres
  set added 0
  foreach group $members centre $centres {
    if {[llength $group] < 2} {
      continue
    }
    set index [incr ::luffing_clock_slew_count]
    set new_net [odb::dbNet_create $block clock_slew_${index}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::clock_slew_master clock_slew_$index]
    foreach i $group {
      set iterm [lindex $loads $i]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lassign $centre x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Clock nets over the target, as {name worst} pairs, on wires estimated anew
proc clock_slew_over {} {
  estimate_parasitics -placement
  # Without a full timing update the swapped drivers' slews were not recomputed
  sta::find_timing_cmd 1
  set over {}
  foreach net [sta::find_all_clk_nets] {
    set worst [clock_slew_worst $net]
    if {$worst > $::clock_slew_target} {
      lappend over [list [$net getName] $worst]
    }
  }
  return $over
}

set ::luffing_clock_slew_count 0
set ::luffing_clock_slew_resized 0
set slew_report [open $::env(REPORTS_DIR)/4_cts_slew.rpt w]
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  set over [clock_slew_over]
  puts $slew_report [format "round %d: %d clock nets over %.1f ps at SS on estimated wires" $round [llength $over] $::clock_slew_target]
  if {![llength $over]} {
    break
  }
  set added 0
  foreach item [lsort -index 0 $over] {
    lassign $item name worst
    set net [[ord::get_db_block] findNet $name]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set driver [clock_slew_driver $net]
    set next ""
    if {$driver ne ""} {
      set next [clock_slew_stronger [[$driver getInst] getMaster]]
    }
    if {$next ne ""} {
      set from [[[$driver getInst] getMaster] getName]
      [$driver getInst] swapMaster $next
      incr ::luffing_clock_slew_resized
      puts $slew_report [format "  %-50s %6.1f ps, %d loads: driver %s to %s" $name $worst $loads $from [$next getName]]
      incr added
    } else {
      set made [clock_slew_split $net]
      puts $slew_report [format "  %-50s %6.1f ps, %d loads: split with %d buffers" $name $worst $loads $made]
      incr added $made
    }
  }
  if {$added == 0} {
    break
  }
}
set left [lmap item [clock_slew_over] {format "%s %.1f" {*}$item}]
puts $slew_report "after: [llength $left] clock nets over [format %.1f $::clock_slew_target] ps: [join $left {, }]"
close $slew_report
utl::info FLW 978 "Clock transition repair: $::luffing_clock_slew_resized drivers swapped, $::luffing_clock_slew_count buffers added, [llength $left] clock nets still over $::clock_slew_target ps at SS on estimated wires, see $::env(REPORTS_DIR)/4_cts_slew.rpt."
