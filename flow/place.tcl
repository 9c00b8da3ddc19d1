# After global placement: link flops to the west pins, then scan stitching

# Link capture and ready flops
# The channel-estimate link leaves 289 ps inside the block, so each link
# port's buffer and the ingress cells between it and its flop move next to
# the pin. Detailed placement legalizes them later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set link_depth [expr {round(3.0 * $dbu)}]

# Cells on the way from a net to the next flops, in the direction of the data
proc link_cells { net direction depth } {
  set cells {}
  foreach iterm [$net getITerms] {
    if {$direction == "forward" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction == "backward" && ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential] || $depth == 0} {
      continue
    }
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net == "NULL" || [$next_net getSigType] != "SIGNAL"} {
        continue
      }
      if {($direction == "forward" && [$next isOutputSignal]) ||
          ($direction == "backward" && [$next isInputSignal])} {
        lappend cells {*}[link_cells $next_net $direction [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match ce_* [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set direction [expr {[$bterm getIoType] == "INPUT" ? "forward" : "backward"}]
  foreach inst [lsort -unique [link_cells [$bterm getNet] $direction 4]] {
    set on_port_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == [$bterm getNet]} {
        set on_port_net 1
      }
    }
    if {$on_port_net || [string match u_ingress/* [$inst getName]]} {
      $inst setLocation [expr {[$core xMin] + $link_depth}] $y
      incr moved
    }
  }
}
utl::info FLW 910 "Moved $moved link cells next to the west pins."

source $::env(SCAN_STITCH_TCL)
