# After the clock tree: balance the branches of clk by delay buffers at their roots
#
# flow/cts_pre.tcl splits clk into the free flops (clk_free), the ce_ port
# registers (clk_ports_west), the SRAMs (clk_sram) and the two clock gates, and the
# tree builder balances each branch alone. Here the mean clock arrival of each
# branch is measured on the built tree, and buffers go in front of each early
# branch root until the flop branches arrive together, the port registers
# with them, and the SRAMs 36 to 46 ps before the flops at FF. Needs
# ::luffing_branches from flow/cts_pre.tcl, the SDC read with the built tree,
# and estimated parasitics.

if {![info exists ::luffing_branches]} {
  utl::error FLW 960 "No clock branches recorded before the tree (flow/cts_pre.tcl)."
}

# Offset of the SRAMs at FF, inside this window (ps). The SRAMs' clock runs
# on longer wires than the flops' tree, so the offset at SS is about twice
# that at FF, and the write paths into the SRAMs pay for it: run route-7 had
# 56.5 ps at FF and 107.9 at SS, and the sums SRAMs' write data missed setup
# at SS by 11.6 ps, while the SRAM inputs kept 34.8 ps of hold at FF with the
# ECO's 10 ps of uncertainty. About 15 ps less at FF leaves some 20 ps of that
# hold and gives the write paths about 30 ps at SS. The read paths had over
# 300 ps to spare.
set sram_early_low 36.0
set sram_early_high 46.0
# Flop branches are balanced to within this of the latest one (ps, SS)
set flop_tolerance 10.0
set delay_master_name BUFx4_ASAP7_75t_L
set sample_limit 2000

# Mean arrival of a branch's sinks, rising edge, at SS (late paths) and at FF
# (early paths), with the derates taken out. A large branch is sampled evenly.
proc branch_arrival {sinks} {
  # Arrivals are searched on demand only after a full timing update
  sta::find_timing_cmd 1
  set step [expr {max(1, [llength $sinks] / $::luffing_sample_limit)}]
  set late {}
  set early {}
  for {set k 0} {$k < [llength $sinks]} {incr k $step} {
    set name [lindex $sinks $k]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 961 "Clock sink $name is not in the timing graph."
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} list {late early} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL" || $path eq ""} {
        utl::error FLW 962 "Clock sink $name has no $side clock arrival."
      }
      lappend $list [expr {[$path arrival] * 1e12}]
    }
  }
  set count [llength $late]
  return [list [expr {[tcl::mathop::+ {*}$late] / $count / 1.05}] [expr {[tcl::mathop::+ {*}$early] / $count / 0.95}]]
}
set ::luffing_sample_limit $sample_limit

# Buffers in front of a root pin, placed on its cell; detailed placement legalizes them later
proc pad_root {block root count master} {
  set cut [string last / $root]
  set inst_name [string range $root 0 [expr {$cut - 1}]]
  set pin_name [string range $root [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "Branch root $root is not in the design."
  }
  set iterm [$inst findITerm $pin_name]
  set box [$inst getBBox]
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::luffing_pad_count]
    set net [odb::dbNet_create $block clock_balance_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clock_balance_$index]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
set ::luffing_pad_count 0

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $delay_master_name]
# First guess of one buffer's delay at SS and FF (ps); a branch padded in one
# round gets its own figure measured for the next
set first_step_late 22.0
set first_step_early 13.0
# At most this many buffers a branch in one round, and in all
set round_limit 12
set branch_limit 30
set report $::env(REPORTS_DIR)/4_cts_balance.rpt
set out [open $report w]

proc branch_value {name key default} {
  set branch [dict get $::luffing_branches $name]
  if {[dict exists $branch $key]} {
    return [dict get $branch $key]
  }
  return $default
}

set last_means [dict create]
set last_pads [dict create]
set balanced 0
for {set round 1} {$round <= 6} {incr round} {
  set means [dict create]
  dict for {name branch} $::luffing_branches {
    dict set means $name [branch_arrival [dict get $branch sinks]]
    lassign [dict get $means $name] late early
    # Delay of one buffer on this branch, from the last round's pads
    if {[dict exists $last_pads $name]} {
      lassign [dict get $last_means $name] old_late old_early
      set count [dict get $last_pads $name]
      dict set ::luffing_branches $name step_late [expr {min(60.0, max(5.0, ($late - $old_late) / $count))}]
      dict set ::luffing_branches $name step_early [expr {min(40.0, max(3.0, ($early - $old_early) / $count))}]
    }
    puts $out [format "round %d %-40s %6d sinks  SS %7.1f ps  FF %7.1f ps  padded %d" $round $name \
      [llength [dict get $branch sinks]] $late $early [branch_value $name padded 0]]
  }
  # Flop branches
  set flop_late {}
  set flop_early_sum 0.0
  set flop_sinks 0
  dict for {name branch} $::luffing_branches {
    if {[dict get $branch kind] eq "flops"} {
      lassign [dict get $means $name] late early
      lappend flop_late $late
      set weight [llength [dict get $branch sinks]]
      set flop_early_sum [expr {$flop_early_sum + $early * $weight}]
      incr flop_sinks $weight
    }
  }
  # The target is the latest flop branch of the first round, so that a branch
  # padded past it does not move it
  if {$round == 1} {
    set target_late [tcl::mathfunc::max {*}$flop_late]
  }
  set flop_early [expr {$flop_early_sum / $flop_sinks}]
  lassign [dict get $means sram] sram_late sram_early
  set sram_offset [expr {$flop_early - $sram_early}]
  puts $out [format "round %d flops target SS %.1f ps, mean FF %.1f ps; SRAMs %.1f ps early at FF" $round $target_late \
    $flop_early $sram_offset]

  # Flop branches, port registers and SRAMs together
  set pads [dict create]
  dict for {name branch} $::luffing_branches {
    if {[dict get $branch kind] ne "flops"} {
      continue
    }
    lassign [dict get $means $name] late early
    set short [expr {$target_late - $late}]
    if {$short > $flop_tolerance} {
      set count [expr {int(round($short / [branch_value $name step_late $first_step_late]))}]
      if {$count > 0} {
        dict set pads $name $count
      }
    }
  }
  # Port registers at the flops' common arrival
  dict for {name branch} $::luffing_branches {
    if {[dict get $branch kind] ne "ports"} {
      continue
    }
    lassign [dict get $means $name] ports_late ports_early
    if {$target_late - $ports_late > $flop_tolerance} {
      set count [expr {int(round(($target_late - $ports_late) / [branch_value $name step_late $first_step_late]))}]
      if {$count > 0} {
        dict set pads $name $count
      }
    }
  }
  # SRAMs inside their window at FF; if they come too late, the flops would
  # have to wait for them, which is left to the report
  if {$sram_offset > $sram_early_high} {
    set excess [expr {$sram_offset - ($sram_early_low + $sram_early_high) / 2.0}]
    dict set pads sram [expr {max(1, int(round($excess / [branch_value sram step_early $first_step_early])))}]
  } elseif {$sram_offset < $sram_early_low} {
    puts $out "round $round SRAMs later than the window, not moved"
  }
  if {![dict size $pads]} {
    puts $out "round $round balanced"
    set balanced 1
    break
  }
  if {$round == 6} {
    break
  }
  set last_means $means
  set last_pads [dict create]
  dict for {name count} $pads {
    set padded [branch_value $name padded 0]
    set count [expr {min($count, $round_limit, $branch_limit - $padded)}]
    if {$count <= 0} {
      puts $out "round $round $name has its $branch_limit buffers already"
      continue
    }
    pad_root $block [dict get $::luffing_branches $name root] $count $delay_master
    dict set ::luffing_branches $name padded [expr {$padded + $count}]
    dict set last_pads $name $count
    puts $out "round $round pad $name with $count buffers"
  }
  if {![dict size $last_pads]} {
    break
  }
  estimate_parasitics -placement
}
if {!$balanced} {
  puts $out "not balanced, left as it is"
  utl::warn FLW 964 "Clock branches not balanced, see $report."
}
close $out
utl::info FLW 965 "Clock balance: $::luffing_pad_count delay buffers, see $report."
