# Clock branches after the tree: gated branches level with the ungated flops,
# then the SRAMs moved up their branch to arrive early at the fast corner

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Rising clock arrival at a pin, late (slow corner) or early (fast corner), in ps
proc clock_arrival {iterm side} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 960 "No clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival {iterms side} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival $iterm $side]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Clock pins of the flops below a net, through buffers and inverters
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc sram_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst findITerm clk]
    }
  }
  return $found
}

# One delay buffer in front of a clock pin
proc delay_pin {block iterm master index} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set name "clock_delay_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[[$inst getBBox] ll]
  $buffer setPlacementStatus PLACED
}

# Gated branches
# Each gate's flops should arrive with the ungated flops at the slow corner.
# Delay buffers go in front of the gate's clock pin while that brings the two
# means closer.
# Parasitics are estimated once here and once at the end. Between, the
# timer sees the edited nets without wire, which is enough to choose steps.
estimate_parasitics -placement
set free_flops [sinks_below [$block findNet clk_free]]
set inserted 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [sinks_below [[$inst findITerm GCLK] getNet]]
  while {1} {
    set gap [expr {[mean_arrival $free_flops max] - [mean_arrival $gated max]}]
    utl::info FLW 961 [format "Gate %s: its %d flops arrive %.1f ps before the ungated flops at SS." \
      [$inst getName] [llength $gated] $gap]
    if {$gap < 15.0 || $inserted >= 40} {
      break
    }
    delay_pin $block [$inst findITerm CLK] $delay_master $inserted
    incr inserted
  }
}

# SRAM branch
# The SRAMs should arrive at least 45 ps before the flops' mean at FF, which
# spares hold buffers on their inputs. Each SRAM's clock pin moves up its
# branch, one buffer at a time, until it does.
set all_flops [concat $free_flops]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend all_flops {*}[sinks_below [[$inst findITerm GCLK] getNet]]
  }
}
set flop_mean_fast [mean_arrival $all_flops min]
set sram_target [expr {$flop_mean_fast - 55.0}]
foreach iterm [sram_pins $block] {
  while {[clock_arrival $iterm min] > $sram_target} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
  }
  utl::info FLW 962 [format "SRAM %s: %.1f ps at FF against the flops' %.1f." \
    [[$iterm getInst] getName] [clock_arrival $iterm min] $flop_mean_fast]
}
utl::info FLW 963 "Inserted $inserted delay buffers on gated branches."
estimate_parasitics -placement
