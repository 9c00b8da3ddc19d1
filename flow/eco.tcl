# Extraction
# extract_parasitics rewrites the wires it reads in an order of its own, and
# detailed routing then finds shorts and min-area errors all over them. The
# extraction before repair therefore runs in a separate process on the routed
# database, and the one after only once 5_4_eco.odb is written.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set channel [open $script w]
puts $channel "source \$::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$::env(RCX_RULES)
write_spef $spef"
close $channel
exec {*}$::env(OPENROAD_CMD) $script >@ stdout 2>@ stderr

# SRAM input transition
# The base's own aim for the SRAM inputs is about 85 ps at SS, below the
# ECO's 90, since their nets are too many for the ECO's budget. The tree
# stage's repair meets it on estimated wires, but the routed wires of run
# route-13 left 72 SRAM-input nets over 90 ps at SS (worst 115.3 ps at a
# wd_in pin), while the closure's design limit is sign-off's 110. OpenSTA
# takes no transition limit on a pin from the constraints, so with
# ECO_SRAM_INPUT_TRANSITION (ps) the stage reads run-time copies of the SRAM
# views whose input pins, clk aside, carry that max_transition, and repair
# holds those pins to it. The closure sets 80, which leaves 10 ps for the
# routing of the repaired nets and for sign-off's extraction.
proc sram_view_copy { source limit_ps folder } {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set group ""
  set limited 0
  set out {}
  foreach line $lines {
    lappend out $line
    if { [regexp {^\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)} $line -> name] } {
      set group $name
    } elseif { [regexp {^\s*direction\s*:\s*input\s*;} $line] && $group ne "clk" } {
      lappend out [format "        max_transition : %.4f ;" [expr { $limit_ps / 1000.0 }]]
      incr limited
    }
  }
  if { $limited == 0 } {
    utl::error FLW 1130 "No input pin besides clk found in $source"
  }
  file mkdir $folder
  set copy $folder/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel [join $out \n]
  close $channel
  utl::info FLW 1131 "SRAM view $copy: max_transition $limit_ps ps on $limited input pin groups"
  return $copy
}
# (before load.tcl, so without its helpers)
if { [info exists ::env(ECO_SRAM_INPUT_TRANSITION)] && $::env(ECO_SRAM_INPUT_TRANSITION) ne "" } {
  set copies [dict create]
  foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
    set files {}
    foreach file $::env($key) {
      if { [string match fakeram* [file tail $file]] } {
        if { ![dict exists $copies $file] } {
          dict set copies $file [sram_view_copy $file $::env(ECO_SRAM_INPUT_TRANSITION) \
                                   $::env(OBJECTS_DIR)/5_4_eco_sram_views]
        }
        set file [dict get $copies $file]
      }
      lappend files $file
    }
    set ::env($key) $files
  }
  if { [dict size $copies] != 2 } {
    utl::error FLW 1132 "Expected the two SRAM views in the corners' libraries, found [dict size $copies]"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

if { ![env_var_exists_and_non_empty ECO_MAX_INSTANCES] } {
  utl::error FLW 949 "ECO_MAX_INSTANCES is not set"
}
set budget $::env(ECO_MAX_INSTANCES)

# Targets
if { [env_var_exists_and_non_empty ECO_TARGETS_TCL] } {
  set targets $::env(ECO_TARGETS_TCL)
} else {
  set targets $::env(LUFFING_FLOW_DIR)/eco_targets.tcl
}
log_cmd source $targets

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
file delete $report

proc report_line { text } {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts $text
}

proc report_violations { title } {
  report_line "\n$title"
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -violators -digits 1}
  } {
    tee -append -file $::report $command
  }
  report_line "setup violations [sta::endpoint_violation_count max]"
  report_line "hold violations [sta::endpoint_violation_count min]"
  report_line "max slew violations [sta::max_slew_violation_count]"
  report_line "max capacitance violations [sta::max_capacitance_violation_count]"
}

# A hash over every entry of a net's wire tells whether routing changed it
proc wire_signatures { } {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    set signature {}
    if { $wire != "NULL" } {
      set length [$wire length]
      set hash 0
      for {set i 0} {$i < $length} {incr i} {
        set hash [expr { ($hash * 31 + [$wire getOpcode $i] * 65599 + [$wire getData $i]) & 0xFFFFFFFFFFFF }]
      }
      set signature "$length $hash"
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

proc net_terminals { } {
  set terminals [dict create]
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

proc instance_states { } {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc instance_changes { before after } {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name state} $after {
    if { ![dict exists $before $name] } {
      dict lappend changes added $name
    } elseif { [lindex [dict get $before $name] 0] != [lindex $state 0] } {
      dict lappend changes resized $name
    } elseif { [dict get $before $name] != $state } {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if { ![dict exists $after $name] } {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc touched_count { changes } {
  set count 0
  foreach category {added resized removed} {
    incr count [llength [dict get $changes $category]]
  }
  return $count
}

# Extracted parasitics for every corner
# read_spef without -corner annotates the first corner only: in run
# route-10's closure the fast corner kept the placement estimates, and the
# stage read hold at FF 5.6 ps worse than the extraction gave (-5.53 against
# +0.07 ps on u_ingress/bank_write_data[69] with 9 ps of uncertainty, in a
# scratch openroad run on its result), so it added hold buffers on a wrong
# view. Each corner reads the one extraction.
proc read_spef_all_corners { spef } {
  set corners [sta::scenes]
  if { [llength $corners] == 0 } {
    utl::error FLW 957 "No timing corner to read $spef into"
  }
  foreach corner $corners {
    log_cmd read_spef -corner $corner $spef
  }
}

# The incremental global route starts before the first change to the
# netlist, so that every net changed from here on is routed again.
log_cmd global_route -start_incremental

estimate_parasitics -placement
read_spef_all_corners $spef

# Port budgets at each corner's own mean arrival on the routed clock tree
# The tree stage moved each port budget by its corner's offset of the
# reference register from the mean (flow/budget_offsets.tcl), measured on
# estimated wires; routing has since moved the arrivals. The budgets go back
# to the values the constraints gave (4_cts_budgets_before.sdc, written by
# that step), and the same step measures the offsets again on the extracted
# parasitics. Its files go to folders of the ECO's own.
set nominal $::env(OBJECTS_DIR)/4_cts_budgets_before.sdc
if { ![file exists $nominal] } {
  utl::error FLW 958 "$nominal is missing: the tree stage did not move the port budgets"
}
set channel [open $nominal]
set restored 0
foreach line [split [read $channel] \n] {
  if { [string first -reference_pin $line] >= 0 } {
    eval [regsub -all { -add_delay} $line {}]
    incr restored
  }
}
close $channel
report_line "port budgets restored to the constraints' values $restored"
set stage_dirs [list $::env(OBJECTS_DIR) $::env(REPORTS_DIR)]
set ::env(OBJECTS_DIR) $::env(OBJECTS_DIR)/5_4_eco_budgets
set ::env(REPORTS_DIR) $::env(REPORTS_DIR)/5_4_eco_budgets
file mkdir $::env(OBJECTS_DIR) $::env(REPORTS_DIR)
source $::env(LUFFING_FLOW_DIR)/budget_offsets.tcl
set channel [open $::env(REPORTS_DIR)/4_cts_budgets.rpt]
set offset_lines [split [string trim [read $channel]] \n]
close $channel
lassign $stage_dirs ::env(OBJECTS_DIR) ::env(REPORTS_DIR)
foreach line $offset_lines {
  report_line $line
}
report_violations "Before repair"

# Repair
# Fillers go first, so that they enter neither the instance counts nor the
# space the resizer sees.
log_cmd remove_fillers
set wires_before [wire_signatures]
set terminals_before [net_terminals]
set instances_before [instance_states]

# Tie cells beside their loads
# A tie cell stays where the floorplan's repair put it, before placement. In
# runs route-8 and route-9 the TIEHI on u_ingress/ce_ready_port's SETN stood
# 193 um from its flop, and sign-off read 181 ps of transition on that
# constant net. A tie cell with one load farther than ECO_TIE_DISTANCE (um)
# moves onto its load's place, legalization puts it beside it, and its net is
# routed again with the other moved cells' nets. Tried on route-9's routed
# database up to legalization (runs/route-9.rst).
set tie_distance [expr { [env_var_exists_and_non_empty ECO_TIE_DISTANCE] ? $::env(ECO_TIE_DISTANCE) : 20 }]
set dbu [$block getDbUnitsPerMicron]
set moved_ties 0
foreach inst [$block getInsts] {
  if { ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other getIoType] == "INPUT" } {
        lappend loads [$other getInst]
      }
    }
  }
  # A macro's pin is not at its origin, and nothing there missed
  if { [llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set load_box [[lindex $loads 0] getBBox]
  set distance [expr { (abs([$box xMin] - [$load_box xMin]) + abs([$box yMin] - [$load_box yMin])) / double($dbu) }]
  if { $distance > $tie_distance } {
    $inst setLocation [$load_box xMin] [$load_box yMin]
    incr moved_ties
    report_line [format "tie cell %s moved %.1f um onto its load %s" [$inst getName] $distance [[lindex $loads 0] getName]]
  }
}
report_line "tie cells moved $moved_ties (farther than $tie_distance um from their one load)"

# Flops on the tree's upper levels
# The tree builder hangs a few flops straight on the nets of its H-tree, one
# level above the leaf buffers, where they are clocked early. In run
# route-13, u_store/write_a sat so on clknet_6_6__leaf_clk_free, and on the
# extraction at SS its clock came 21.5 ps before any other flop's (546.0 ps
# late arrival against 567.5, the latest 639.4), so that one flop set the skew
# at the flops. With ECO_TREE_SINK_MOVE = 1 (the closure) the clock pin of each
# flop, clock gate or SRAM aside, whose net an H-tree buffer (clkbuf_<level>_*)
# drives moves to the leaf net (clkbuf_leaf_*) of the same branch whose
# buffer is nearest. Both nets are routed again with the other changed nets.
set moved_sinks 0
if { [env_var_equals ECO_TREE_SINK_MOVE 1] } {
  set leaf_buffers [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_\d+_(\S+)$} [$inst getName] -> branch] } {
      dict lappend leaf_buffers $branch $inst
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isClocked] || $net == "NULL" } {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver == "" || ![regexp {^clkbuf_\d+_\S*?_(clk_\S+)$} [$driver getName] -> branch]
           || ![dict exists $leaf_buffers $branch] } {
        continue
      }
      lassign [$inst getLocation] x y
      set best ""
      foreach leaf [dict get $leaf_buffers $branch] {
        lassign [$leaf getLocation] lx ly
        set distance [expr { abs($lx - $x) + abs($ly - $y) }]
        if { $best == "" || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
      set leaf_net ""
      foreach other [$best getITerms] {
        if { [$other isOutputSignal] } {
          set leaf_net [$other getNet]
        }
      }
      if { $leaf_net == "" || $leaf_net == "NULL" } {
        utl::error FLW 1133 "Leaf buffer [$best getName] drives no net"
      }
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved_sinks
      report_line [format "flop %s moved from %s (driven by %s) to %s, %.1f um from its buffer" \
                     [$inst getName] [$net getName] [$driver getName] [$leaf_net getName] \
                     [expr { $best_distance / double($dbu) }]]
    }
  }
}
report_line "flops moved from the H-tree's nets to leaf nets $moved_sinks"

# Hold buffers behind the input ports
# The base flow of run route-6 read the inputs' hold 11 ps worse than
# sign-off, before its port budgets followed each corner's mean
# (flow/budget_offsets.tcl), and strung up to eight hold buffers on ce_data,
# which then missed setup at sign-off by up to 23.6 ps. Removing
# them under the incremental global route stops with GRT-0703 on the merged
# net, since its route is derived from the detailed wires (run eco-6, first
# attempt). Each hold buffer on an input path that misses setup therefore
# takes the SLVT cell of its footprint, which keeps its pins where they were,
# while the hold slack through its output keeps ECO_UNHOLD_MARGIN (ps) on top
# of the ECO's hold uncertainty; where it doesn't, the buffer goes back.
set unhold_margin [expr { [env_var_exists_and_non_empty ECO_UNHOLD_MARGIN] ? $::env(ECO_UNHOLD_MARGIN) : 2 }]
proc pin_time { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] } {
    error "[get_full_name $pin] has no $property: $value"
  }
  return $value
}
set candidates {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if { $inst == "NULL" } {
      continue
    }
    set name [get_full_name $inst]
    if { [regexp {(^|/)hold\d+$} $name] && [lsearch -exact $candidates $name] < 0 } {
      lappend candidates $name
    }
  }
}
set swapped 0
set kept_for_hold 0
foreach name $candidates {
  set inst [get_cells $name]
  set output [get_pins $name/Y]
  if { [pin_time $output slack_max] >= 0 } {
    continue
  }
  set master [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] } {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells ${stem}SL] 0]
  if { [pin_time $output slack_min] < $unhold_margin } {
    replace_cell $inst [lindex [get_lib_cells $master] 0]
    incr kept_for_hold
  } else {
    incr swapped
  }
}
report_line "\nInput hold buffers on setup misses [llength $candidates]: $swapped made SLVT, $kept_for_hold kept for hold"

# Parasitics read again ahead of repair
# Cells swapped outside the resizer leave its parasitics inconsistent
# (EST-0104 in repair_design, run eco-6, second attempt). On route-10's
# final database the ECO revision's repair_design stopped with EST-0104 with
# no cell swapped, with the tie move off too, and went through once the
# parasitics were estimated and read again right before it (scratch runs on
# that database; which nets were held invalid was not found). The
# extraction is still that of the routed wires before repair.
estimate_parasitics -placement
read_spef_all_corners $spef
report_violations "After the input hold buffers"

# Rebuffering and buffer removal build their trees from the global routes
# that the router derives from the detailed wires, and these miss pins on
# some nets (RSZ-0074), so setup repair keeps to the other moves.
if { ![env_var_exists_and_non_empty SETUP_MOVE_SEQUENCE] } {
  set ::env(SETUP_MOVE_SEQUENCE) sizeup,swap,clone,split
}
repair_design_helper
repair_timing_helper -setup

# Only hold repair takes a cap, as a share of all instances. It stops with
# RSZ-0060 a few buffers past the cap (three on gcd), and the cap is never
# below 100 buffers, so ten are held back and the budget check still applies.
set touched [expr { [touched_count [instance_changes $instances_before [instance_states]]] }]
set hold_share [expr { 100.0 * max($budget - $touched - 10, 0) / [llength [$block getInsts]] }]
set hold_args [list -hold -max_buffer_percent [expr { min($hold_share, 100.0) }]]
# The ECO's hold uncertainty is in the targets, so no margin comes on top
set ::env(HOLD_SLACK_MARGIN) 0
if { [catch { repair_timing_helper {*}$hold_args } message] && $message != "RSZ-0060" } {
  error $message
}
source $::env(LUFFING_FLOW_DIR)/hold_origin.tcl
tag_hold_buffers eco

# Budget
set changes [instance_changes $instances_before [instance_states]]
set touched [expr { [touched_count $changes] }]
report_line "\nRepair"
foreach category {added resized removed} {
  report_line "instances $category [llength [dict get $changes $category]]"
}
report_line "instances touched $touched of $budget allowed"
if { $touched > $budget } {
  utl::error FLW 950 "The ECO touched $touched instances, more than ECO_MAX_INSTANCES ($budget)"
}

# Legalize
# The incremental mode moves only the new and resized cells, and fails
# (DPL-0036) where one of them finds no room nearby. The full legalizer then
# starts from that placement, which moves few other cells, and if it fails
# too, from the placement that repair left.
set repaired [instance_states]
if { [catch { log_cmd detailed_placement -incremental }] && [catch { log_cmd detailed_placement }] } {
  dict for {name state} $repaired {
    set inst [$block findInst $name]
    $inst setLocation [lindex $state 1] [lindex $state 2]
    $inst setOrient [lindex $state 3]
  }
  log_cmd detailed_placement
}
check_placement -verbose
set changes [instance_changes $instances_before [instance_states]]
report_line "instances moved by legalization [llength [dict get $changes moved]]"

# Nets to route again
# Detailed routing keeps the wire a net already has, even where it no longer
# reaches the pins, so every net whose terminals changed or that reaches a
# changed instance loses its wire here.
set changed_nets [dict create]
dict for {name terminals} [net_terminals] {
  if { ![dict exists $terminals_before $name] || [dict get $terminals_before $name] != $terminals } {
    dict set changed_nets $name 1
  }
}
foreach name [concat {*}[dict values [dict remove $changes removed]]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] 1
    }
  }
}
# Nets of the cells beside given ones
# Returns the signal nets (clock nets aside) of every cell within halo_um of
# one of the named cells, themselves included. Cells are binned on a 10 um
# grid to find their neighbours.
proc nets_near { names halo_um } {
  set dbu [$::block getDbUnitsPerMicron]
  set halo [expr { int($halo_um * $dbu) }]
  set bin [expr { 10 * $dbu }]
  set boxes [dict create]
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    set x0 [expr { [$box xMin] - $halo }]
    set y0 [expr { [$box yMin] - $halo }]
    set x1 [expr { [$box xMax] + $halo }]
    set y1 [expr { [$box yMax] + $halo }]
    for {set bx [expr { $x0 / $bin }]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr { $y0 / $bin }]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets [dict create]
  if { [dict size $boxes] == 0 } {
    return {}
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set near 0
    for {set bx [expr { $x0 / $bin }]} {$bx <= $x1 / $bin && !$near} {incr bx} {
      for {set by [expr { $y0 / $bin }]} {$by <= $y1 / $bin && !$near} {incr by} {
        if { ![dict exists $boxes "$bx,$by"] } {
          continue
        }
        foreach other [dict get $boxes "$bx,$by"] {
          lassign $other ox0 oy0 ox1 oy1
          if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
            set near 1
            break
          }
        }
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Detailed routing stopped in run eco-6 with DRT-1231 (no access point) on the
# scan enable pin of a flop whose own nets repair had not touched. With
# ECO_NEIGHBOUR_HALO (um) above 0, every net of a cell within that distance of
# an added, resized or moved cell loses its wire too and is routed again
# inside its old guide. At 1 um (run eco-6, fifth attempt) that took the wires
# off 10,748 more nets and stopped at the same pin, so the default is 0 and
# routing deals with such pins itself (see Detailed route).
set halo_um [expr { [env_var_exists_and_non_empty ECO_NEIGHBOUR_HALO] ? $::env(ECO_NEIGHBOUR_HALO) : 0 }]
set neighbour_nets 0
if { $halo_um > 0 } {
  foreach name [nets_near [concat {*}[dict values [dict remove $changes removed]]] $halo_um] {
    if { ![dict exists $changed_nets $name] } {
      dict set changed_nets $name 1
      incr neighbour_nets
    }
  }
}
report_line "nets of neighbouring cells routed again $neighbour_nets (halo $halo_um um)"

foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Repair also drops the wires of some nets whose terminals it leaves as they were
set unrouted_before 0
dict for {name signature} $wires_before {
  if { $signature == {} } {
    incr unrouted_before
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
report_line "nets changed or new [dict size $changed_nets]"
report_line "nets without wires $unrouted, $unrouted_before before repair"

# Fillers
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Global route
log_cmd global_route -end_incremental -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The peak memory mark of the process is reset first (Linux clear_refs), so
# that VmHWM afterwards is the peak during routing.
set channel [open /proc/self/clear_refs w]
puts $channel 5
close $channel
# The repaired, unrouted state, for a restart or a look at the changes
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# Fresh routing
# With the other nets' wires kept, detailed routing can stop with DRT-1231 on
# the scan-enable pin of an untouched flop, round after round, while the
# base's routing of the same guides never does. With ECO_FRESH_ROUTE = 1
# every net loses its wire and is routed again from its guide.
set fresh_nets 0
if { [env_var_equals ECO_FRESH_ROUTE 1] } {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getSigType] ni {POWER GROUND} && $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr fresh_nets
    }
  }
}
report_line "nets routed afresh from their guides $fresh_nets"

# Pins that detailed routing names as without an access point (DRT-1231), as
# instance and pin names of the database. The log escapes brackets; a name
# that matches no pin either way stops the stage.
proc access_failures { text } {
  set failures {}
  foreach line [split $text \n] {
    if { [string first DRT-1231 $line] < 0 } {
      continue
    }
    if { ![regexp {\[ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name] } {
      error "Unparsed DRT-1231 line: $line"
    }
    set inst [$::block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$::block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
      error "DRT-1231 names a pin that the database lacks: $inst_name/$pin_name"
    }
    lappend failures [list [$inst getName] $pin_name]
  }
  if { [llength $failures] == 0 } {
    error "No DRT-1231 line in the routing log"
  }
  return [lsort -unique $failures]
}

# Detailed routing can stop with DRT-1231 on a pin whose nets the ECO did not
# touch (run eco-6). The tool traps of the sign-off command's guide (section
# asap7, at 20,000 cells and more) give the cure: take the wires off that
# pin's nets too, and route again. Each round after a stop takes the wires off
# every signal net of the named pin's cell (clock nets aside); where the same
# pin stops a round again, also those of the cells within 1 um of it. Routing
# runs again in the same session, from the repaired database's guides, at
# most ECO_ROUTE_ROUNDS times (3); any other error stops the stage.
set route_rounds [expr { [env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 3 }]
set failed_pins [dict create]
set start [clock milliseconds]
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set status [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1 {*}$route_args
  } message]
  set route_log [utl::teeStringEnd]
  if { $status == 0 } {
    break
  }
  if { $message != "DRT-1231" || $round >= $route_rounds } {
    error $message
  }
  set retried {}
  foreach failure [access_failures $route_log] {
    lassign $failure inst_name pin_name
    set halo [expr { [dict exists $failed_pins "$inst_name/$pin_name"] ? 1.0 : 0 }]
    dict incr failed_pins "$inst_name/$pin_name"
    foreach name [nets_near [list $inst_name] $halo] {
      dict set changed_nets $name 1
      set wire [[$block findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        lappend retried $name
      }
    }
    report_line "routing round $round stopped at $inst_name/$pin_name (DRT-1231): wires taken off the nets within $halo um"
  }
  report_line "routing round $round: [llength $retried] nets lose their wires for round [expr { $round + 1 }]"
}
report_line "detailed routing rounds $round"
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
close $channel
set drc_count [drt::detailed_route_num_drvs]

# Nets rerouted
set rerouted 0
set kept 0
dict for {name signature} [wire_signatures] {
  if { [dict exists $changed_nets $name] } {
    continue
  }
  if { [dict exists $wires_before $name] && [dict get $wires_before $name] == $signature } {
    incr kept
  } else {
    incr rerouted
    dict set changed_nets $name 1
  }
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel

report_line "\nRouting"
report_line "detailed route [format %.1f $seconds] s, peak memory [expr { $peak_kb / 1024 }] MB"
report_line "other nets routed again $rerouted"
report_line "nets with their wires kept $kept"
report_line "routing violations $drc_count"
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
report_line "antenna violations $antenna_count"
if { ![design_is_routed -verbose] } {
  utl::error FLW 980 "Nets left unrouted after the ECO"
}
if { $drc_count > 0 } {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 981 "ECO routing left $drc_count violations"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# After
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef_all_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_violations "After repair"
