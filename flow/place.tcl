# After global placement: link flops to the west pins, then scan stitching

# Link capture and ready flops
# The channel-estimate link leaves 289 ps inside the block, so the cells
# between each link pin and its flop move next to the pin: the port buffer,
# repeaters, one level of ingress logic and the capture or ready flop. The
# repeaters that timing-driven placement put on those nets go first, since
# they were sized for the old distances, and repair_design rebuilds the
# trees. Nets with more than eight loads (the reset, the valid) stay where
# they are. Detailed placement legalizes the moved cells later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set link_depth [expr {round(3.0 * $dbu)}]

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc signal_nets { inst output } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      lappend nets $net
    }
  }
  return $nets
}

# Cells from a link net to its flops, in the direction of the data
proc link_cells { net direction logic_levels } {
  set local_loads 8
  set cells {}
  set local [expr {[load_count $net] <= $local_loads}]
  foreach iterm [$net getITerms] {
    if {$direction == "forward" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction == "backward" && ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      continue
    }
    if {![is_repeater $inst]} {
      if {!$local || $logic_levels == 0} {
        continue
      }
      set next_levels [expr {$logic_levels - 1}]
    } else {
      set next_levels $logic_levels
    }
    lappend cells $inst
    foreach next [signal_nets $inst [expr {$direction == "forward"}]] {
      if {$direction == "backward" && [load_count $next] > $local_loads} {
        continue
      }
      lappend cells {*}[link_cells $next $direction $next_levels]
    }
  }
  return [lsort -unique $cells]
}

set link_ports {}
foreach bterm [$block getBTerms] {
  if {[string match ce_* [$bterm getName]]} {
    lappend link_ports $bterm
  }
}

proc direction_of { bterm } {
  return [expr {[$bterm getIoType] == "INPUT" ? "forward" : "backward"}]
}

set old_repeaters {}
foreach bterm $link_ports {
  foreach inst [link_cells [$bterm getNet] [direction_of $bterm] 1] {
    set on_port_net [expr {[lsearch [signal_nets $inst 0] [$bterm getNet]] >= 0
                           || [lsearch [signal_nets $inst 1] [$bterm getNet]] >= 0}]
    if {!$on_port_net && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_repeaters [$inst getName]
    }
  }
}
# remove_buffers with several instances, or none, strips every buffer of the
# design, so they go one at a time.
set old_repeaters [lsort -unique $old_repeaters]
foreach name $old_repeaters {
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    utl::error FLW 911 "Repeater $name is not one cell"
  }
  remove_buffers $cell
}

# The framing copy of the header bits and the link valid flop feed logic that
# reaches the store and the registers, so they stay where the placer put them,
# between the pins and that logic. Moved to the pins, the framing copy cost
# 374 ps in the first placement of it, and the valid flop 339 ps in place-5,
# through 20 repeaters to the bank enables and some 750 register enables.
set kept_in_place {^u_ingress/(first|link_subband|link_valid)(\$|\\\[)}
set moved 0
foreach bterm $link_ports {
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [link_cells [$bterm getNet] [direction_of $bterm] 1] {
    if {[regexp $kept_in_place [$inst getName]]} {
      continue
    }
    $inst setLocation [expr {[$core xMin] + $link_depth}] $y
    incr moved
  }
}
utl::info FLW 910 "Removed [llength $old_repeaters] repeaters and moved $moved link cells next to the west pins."

source $::env(SCAN_STITCH_TCL)
