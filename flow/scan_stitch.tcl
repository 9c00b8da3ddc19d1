# Writes RESULTS_DIR/scan_chains.tsv with a header row and one tab-separated line a flop: chain, order from scan_in (1 first), instance as OpenROAD names it, inversions from scan_in to its QN mod 2.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock port behind a flop, through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through a group of units (a flop, or a synchronizer's two stages): north through the west
# half in bands, then south through the east half, so that both chain ends face the south edge.
proc serpentine {units} {
    set placed {}
    foreach unit $units {
        lappend placed [list {*}[center [lindex $unit 0]] $unit]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach side {north south} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
        if {![llength $part]} {
            continue
        }
        set xs [lmap item $part {lindex $item 0}]
        set ys [lmap item $part {lindex $item 1}]
        set x_low [tcl::mathfunc::min {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_low)) * max(1.0, double($y_high - $y_low))}]
        # Bands about as tall as the mean spacing between units keep each step short in both directions.
        set band_height [expr {max(1.0, sqrt($area / [llength $part]))}]
        set keyed {}
        foreach item $part {
            lassign $item x y unit
            if {$side eq "north"} {
                set band [expr {int(($y - $y_low) / $band_height)}]
            } else {
                set band [expr {int(($y_high - $y) / $band_height)}]
            }
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $unit]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $item 2]
        }
    }
    return $order
}

# Buffered scan-in net of a port
proc scan_input_net {block bterm buffer_master location} {
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set buffered [[$inst findITerm Y] getNet]
            if {$buffered ne "NULL" && ![llength [loads_of $buffered]]} {
                return $buffered
            }
        }
    }
    if {[llength $loads]} {
        utl::error FLW 9411 "[$bterm getName] already drives [llength $loads] pins."
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffered
}

# Tie cells and buffers that drove a scan-out port in the RTL
proc remove_dead_driver {net} {
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            utl::error FLW 9412 "A scan output was driven by [$inst getName], not by a constant."
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_dead_driver $input
            }
        }
    }
    odb::dbNet_destroy $net
}

proc drive_scan_output {block bterm source buffer_master location} {
    set old [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port_net
    remove_dead_driver $old
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# Cell position next to a pin, inside the core
proc beside_pin {block bterm} {
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

# Groups of at most limit items {x y object}, cutting the longer side in proportion to the groups on each side
proc bisect {items limit} {
    set parts [expr {int(ceil([llength $items] / double($limit)))}]
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {round([llength $sorted] * double($parts / 2) / $parts)}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] [bisect [lrange $sorted $cut end] $limit]]
}

proc units_of {flops second_stage} {
    set seconds [dict values $second_stage]
    set units {}
    foreach flop $flops {
        if {$flop in $seconds} {
            continue
        }
        if {[dict exists $second_stage $flop]} {
            lappend units [list $flop [dict get $second_stage $flop]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

set block [ord::get_db_block]

# Scan flops by clock
set domain_flops [dict create clk {} ctrl_clk {}]
set clock_roots [dict create]
set flavour ""
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^SDF[HL]x\d+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
        continue
    }
    if {![string match SDFH* $master_name]} {
        utl::error FLW 9413 "[$inst getName] is a falling-edge scan flop ($master_name)."
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_roots $clock_net]} {
        dict set clock_roots $clock_net [clock_root $clock_net]
    }
    set root [dict get $clock_roots $clock_net]
    if {![dict exists $domain_flops $root]} {
        utl::error FLW 9414 "[$inst getName] is clocked from '$root', not from clk or ctrl_clk."
    }
    dict lappend domain_flops $root $inst
}

# Synchronizer pairs
# A pmi_sync first stage must be followed in its chain by its own second stage, so that it feeds
# nothing but that flop and never ends a chain. Synthesis names the second stage after the module's
# output, so it is found through the wiring, past at most one inverter or buffer.
set second_stage [dict create]
foreach inst [concat {*}[dict values $domain_flops]] {
    if {![regexp {(^|[./])stage_1(\$[^./]*)?$} [$inst getName]]} {
        continue
    }
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    foreach load [loads_of [lindex $nets 0]] {
        if {[regexp {^(INV|BUF|HB)} [[[$load getInst] getMaster] getName]]} {
            lappend nets [[[$load getInst] findITerm Y] getNet]
        }
    }
    foreach net $nets {
        foreach load [loads_of $net] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"
                && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend followers [$load getInst]
            }
        }
    }
    if {[llength $followers] != 1} {
        utl::error FLW 9416 "Synchronizer stage [$inst getName] feeds [llength $followers] flops."
    }
    dict set second_stage $inst [lindex $followers 0]
}
utl::info FLW 9415 "Found [dict size $second_stage] synchronizer first stages."

# Eight clk chains
# Units are cut into eight groups of equal flop count by x, and the groups go to the chains in the
# order of their scan_in pins along the south edge.
set clk_units [units_of [dict get $domain_flops clk] $second_stage]
set clk_units [lmap item [lsort -integer -index 0 [lmap unit $clk_units {list [lindex [center [lindex $unit 0]] 0] $unit}]] {lindex $item 1}]
set clk_total [llength [dict get $domain_flops clk]]
set groups [dict create 0 {} 1 {} 2 {} 3 {} 4 {} 5 {} 6 {} 7 {}]
set counted 0
set group 0
foreach unit $clk_units {
    if {$counted >= ($group + 1) * $clk_total / 8.0 && $group < 7} {
        incr group
    }
    dict lappend groups $group $unit
    incr counted [llength $unit]
}
set pin_order [lsort -integer -index 0 [lmap k {0 1 2 3 4 5 6 7} {
    list [[[$block findBTerm "scan_in\[$k\]"] getBBox] xMin] $k
}]]
set chains [dict create]
foreach item $pin_order group_units [dict values $groups] {
    dict set chains [lindex $item 1] [serpentine $group_units]
}

# One ctrl_clk chain
dict set chains 8 [serpentine [units_of [dict get $domain_flops ctrl_clk] $second_stage]]

# Chain ends
# Every scan_out pin sits below the west strip, so a serpentine that ends in
# an eastern group left its last flop up to 200 um from its pin, and that
# path missed the 40% output budget by 244 ps after placement (run place-6).
# The single flop of the chain nearest its scan_out pin moves to the end; the
# one longer step that this makes inside the chain is a shift path, timed only
# in the shift mode.
proc nearest_to_end {flops second_stage pin_box} {
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set seconds [dict values $second_stage]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
        if {![dict exists $second_stage $flop] && $flop ni $seconds} {
            lassign [center $flop] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 9422 "No flop outside a synchronizer can end the chain."
    }
    return [concat [lreplace $flops $best $best] [list [lindex $flops $best]]]
}

dict for {k flops} $chains {
    if {![llength $flops]} {
        utl::error FLW 9420 "Chain $k has no flops."
    }
    dict set chains $k [nearest_to_end $flops $second_stage [[$block findBTerm "scan_out\[$k\]"] getBBox]]
}

# Stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\torder\tinstance\tparity"
foreach k [lsort -integer [dict keys $chains]] {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set previous [scan_input_net $block $scan_in $buffer_master [beside_pin $block $scan_in]]
    set order 0
    foreach flop [dict get $chains $k] {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            utl::error FLW 9417 "[$flop getName] is already stitched."
        }
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
        incr order
        puts $chain_file "$k\t$order\t[$flop getName]\t[expr {$order % 2}]"
    }
    if {[dict exists $second_stage $flop]} {
        utl::error FLW 9418 "Chain $k ends on synchronizer stage [$flop getName]."
    }
    drive_scan_output $block $scan_out $previous $buffer_master [beside_pin $block $scan_out]
    utl::info FLW 9419 "Chain $k: $order flops from scan_in\[$k\] to scan_out\[$k\]."
}
close $chain_file

# Scan enable tree
# Its loads are buffered here by placement, at most 16 to a buffer, up to one buffer beside the pin.
# The flow's constraints leave scan_en free, so the resizer then repairs the tree's transitions.
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
set scan_en [$block findBTerm scan_en]
set port_net [$scan_en getNet]
set items [lmap load [loads_of $port_net] {list {*}[center [$load getInst]] $load}]
set buffers 0
while {1} {
    set groups [bisect $items 16]
    set next {}
    foreach group $groups {
        set name scan_enable_[incr buffers]
        if {[llength $groups] == 1} {
            set location [beside_pin $block $scan_en]
        } else {
            set location [list [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]]
        }
        set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        foreach item $group {
            set load [lindex $item 2]
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend next [list {*}$location [$buffer findITerm A]]
    }
    if {[llength $groups] == 1} {
        break
    }
    set items $next
}
utl::info FLW 9421 "Buffered scan_en with $buffers buffers."

# The scan-enable buffers join the grid here, so that every instance of the
# globally placed database is on VDD and VSS
global_connect
