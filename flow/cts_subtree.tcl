# After the clock tree and its wire repair: balance the subtrees inside each flop branch
#
# The wire repair puts repeaters on the long wires of some subtrees, and
# those subtrees' flops then come later than their siblings'. In run route-8
# the flops behind two or three such repeaters came up to 85 ps after the
# rest of their branch, and the root balance (flow/cts_balance.tcl), which
# moves whole branches by their mean, could not see them: the skew at SS was
# 156.1 ps. Here every buffer of a branch is visited from the leaves up; at
# each one, a child subtree whose latest flop comes more than
# subtree_tolerance before the latest of its siblings gets delay buffers in
# front of its own buffer. A subtree is padded as high up as it can be, so
# few buffers do it.
#
# ORFS sources hooks inside a procedure, so the settings are global.
# Needs ::luffing_branches from flow/cts_pre.tcl, the SDC read with the built
# tree, and estimated parasitics. The SRAMs' branch is left to the root
# balance, which sets their offset.

if {![info exists ::luffing_branches]} {
  utl::error FLW 980 "No clock branches recorded before the tree (flow/cts_pre.tcl)."
}

# A child subtree this much earlier than its latest sibling is padded (ps, SS)
set ::subtree_tolerance 15.0
# First guess of one delay buffer's delay at SS (ps): on route-8's tree a
# BUFx4 in front of a leaf buffer took 40 ps, and the leaf buffer itself,
# with the sharper edge, 7 ps less than before. Each pass measures what the
# last one's buffers gave and pads with that. The guess leans high, to pad
# too little rather than too much.
set ::subtree_step 35.0
set subtree_master_name BUFx4_ASAP7_75t_L
set subtree_passes 3
# At most this many buffers in front of one subtree, over all passes
set ::subtree_node_limit 8

set ::subtree_master [[ord::get_db] findMaster $subtree_master_name]
if {$::subtree_master eq "NULL"} {
  utl::error FLW 981 "No cell $subtree_master_name for the subtree balance."
}

proc subtree_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Late arrival (ps) of the rising clock at a sink's clock pin
proc subtree_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 982 "Clock sink $name is not in the timing graph."
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 983 "Clock sink $name has no clock arrival."
  }
  return [expr {[$path arrival] * 1e12}]
}

# Delay buffers between a buffer's input and the net that drives it
proc subtree_pad {iterm count} {
  set block [ord::get_db_block]
  set box [[$iterm getInst] getBBox]
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::luffing_subtree_count]
    set net [odb::dbNet_create $block clock_subtree_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::subtree_master clock_subtree_$index]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# Earliest and latest sink arrival below a net, after padding its children;
# returns {low high}
proc subtree_balance {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {[subtree_is_buffer $inst]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      lassign [subtree_balance [$out getNet]] low high
      if {$low eq ""} {
        continue
      }
      lappend items [list $low $high $iterm]
    } else {
      set time [subtree_arrival $iterm]
      lappend items [list $time $time ""]
    }
  }
  if {![llength $items]} {
    return {"" ""}
  }
  set high_all [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
  # A subtree padded too far in an earlier pass does not set a later target
  set net_name [$net getName]
  if {[dict exists $::luffing_subtree_targets $net_name]} {
    set target [expr {min($high_all, [dict get $::luffing_subtree_targets $net_name])}]
  } else {
    set target $high_all
    dict set ::luffing_subtree_targets $net_name $target
  }
  set low_all ""
  foreach item $items {
    lassign $item low high iterm
    if {$iterm ne ""} {
      set key [[$iterm getInst] getName]
      # Delay that the last pass's buffers gave this subtree
      if {[dict exists $::luffing_subtree_last $key]} {
        lassign [dict get $::luffing_subtree_last $key] old_high old_count
        lappend ::luffing_subtree_steps [expr {($high - $old_high) / $old_count}]
      }
    }
    set short [expr {$target - $high}]
    if {$iterm ne "" && $short > $::subtree_tolerance} {
      set key [[$iterm getInst] getName]
      set done [expr {[dict exists $::luffing_subtree_pads $key] ? [dict get $::luffing_subtree_pads $key] : 0}]
      set count [expr {min(int(round($short / $::subtree_step)), $::subtree_node_limit - $done)}]
      if {$count > 0} {
        dict set ::luffing_subtree_next $key [list $high $count]
        subtree_pad $iterm $count
        dict set ::luffing_subtree_pads $key [expr {$done + $count}]
        incr ::luffing_subtree_pass_count $count
        set low [expr {$low + $count * $::subtree_step}]
      }
    }
    if {$low_all eq "" || $low < $low_all} {
      set low_all $low
    }
  }
  return [list $low_all $high_all]
}

set ::luffing_subtree_count 0
set ::luffing_subtree_pads [dict create]
set ::luffing_subtree_targets [dict create]
set ::luffing_subtree_next [dict create]
set subtree_report [open $::env(REPORTS_DIR)/4_cts_subtree.rpt w]
for {set pass 1} {$pass <= $subtree_passes} {incr pass} {
  # Arrivals are searched on demand only after a full timing update
  sta::find_timing_cmd 1
  set ::luffing_subtree_pass_count 0
  set ::luffing_subtree_last $::luffing_subtree_next
  set ::luffing_subtree_next [dict create]
  set ::luffing_subtree_steps {}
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
    set before $::luffing_subtree_pass_count
    lassign [subtree_balance $branch_net] low high
    puts $subtree_report [format "pass %d %-40s sinks %7.1f to %7.1f ps at SS with this pass's buffers as modelled, %d added" \
      $pass $name $low $high [expr {$::luffing_subtree_pass_count - $before}]]
  }
  if {[llength $::luffing_subtree_steps]} {
    # The next pass pads with the mean delay that this pass measured
    set measured [expr {[tcl::mathop::+ {*}$::luffing_subtree_steps] / [llength $::luffing_subtree_steps]}]
    puts $subtree_report [format "pass %d: the last pass's buffers gave %.1f ps each on average over %d subtrees" \
      $pass $measured [llength $::luffing_subtree_steps]]
    set ::subtree_step [expr {min(40.0, max(8.0, $measured))}]
  }
  if {$::luffing_subtree_pass_count == 0} {
    puts $subtree_report "pass $pass balanced"
    break
  }
  estimate_parasitics -placement
}
close $subtree_report
utl::info FLW 984 "Subtree balance: $::luffing_subtree_count delay buffers on [dict size $::luffing_subtree_pads] subtrees, see $::env(REPORTS_DIR)/4_cts_subtree.rpt."
