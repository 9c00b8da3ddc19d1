# ECO repair count of one corner, for scripts/check_eco_budget.py

foreach name {ECO_ODB ECO_SDC ECO_LIBS ECO_RC ECO_MODE ECO_WORK ECO_LISTED} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

read_db $::env(ECO_ODB)
foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
set_cmd_units -time ps

# The project's SDC propagates the clocks only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
    puts "ECO parasitics spef $::env(ECO_SPEF)"
} else {
    source $::env(ECO_RC)
    estimate_parasitics -placement
    puts "ECO parasitics estimated placement"
}

set block [ord::get_db_block]
set listed $::env(ECO_LISTED)

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc timing_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
    return $pin
}

# SRAM inputs
set sram_count 0
set sram_inputs {}
foreach instance [$block getInsts] {
    if {![string match fakeram* [[$instance getMaster] getName]]} continue
    incr sram_count
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal]} { lappend sram_inputs $iterm }
    }
}
puts "ECO srams $sram_count [llength $sram_inputs]"

proc output_nets {instance} {
    set nets {}
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc transitions {} {
    global block listed sram_inputs

    set limit $::env(ECO_SLEW_LIMIT)
    set sram_nets [dict create]
    foreach iterm $sram_inputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set sram_nets [$net getName] 1 }
    }

    # Broadcast bus
    # A bit is the net tree from a u_store flop, through repeaters, to the
    # inputs of at least two lanes, as the congestion report traces it.
    set bus_nets [dict create]
    set bus_bits 0
    foreach instance [$block getInsts] {
        if {![string match u_store/* [$instance getName]] || ![[$instance getMaster] isSequential]} continue
        set tree [output_nets $instance]
        set lanes [dict create]
        for {set i 0} {$i < [llength $tree]} {incr i} {
            foreach iterm [[lindex $tree $i] getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                    lappend tree {*}[output_nets $sink]
                } elseif {[regexp {^gen_lane\\?\[(\d+)\\?\]} [$sink getName] -> lane]} {
                    dict set lanes $lane 1
                }
            }
        }
        if {[dict size $lanes] < 2} continue
        incr bus_bits
        foreach net $tree { dict set bus_nets [$net getName] 1 }
    }
    puts "ECO bus $bus_bits [dict size $bus_nets]"

    # Worst sink transition of every signal net
    # Nets held constant by the mode are counted too, because the slew check
    # of OpenSTA does not leave them out.
    set measured 0
    set over {}
    set sram_over 0
    set bus_over 0
    set constant_over 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [pin_name $iterm] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [$bterm getName] }
        }
        if {[llength $sinks] == 0} continue
        set worst -1.0
        set worst_pin ""
        foreach name $sinks {
            set slew [get_property [timing_pin $name] slew_max]
            if {![string is double -strict $slew]} { error "no transition at $name" }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        incr measured
        if {$worst <= $limit} continue
        set name [$net getName]
        set value [sta::pin_sim_logic_value [timing_pin $worst_pin]]
        lappend over [list $worst $name $worst_pin $value]
        if {[dict exists $sram_nets $name]} { incr sram_over }
        if {[dict exists $bus_nets $name]} { incr bus_over }
        if {$value in {0 1}} { incr constant_over }
    }
    puts "ECO nets $measured [llength $over] $sram_over $bus_over $constant_over"
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$listed - 1}]] {
        lassign $entry slew name pin value
        puts [format "ECO slew_worst %.2f %s %s %s" $slew $name $pin $value]
    }
}

proc hold {} {
    global listed sram_inputs

    set limit $::env(ECO_HOLD_UNCERTAINTY)
    set_clock_uncertainty -hold $limit [all_clocks]

    # A pin's own uncertainty replaces its clock's in OpenSTA, so the SDC is
    # written back and every pin figure below the ECO's is raised to it.
    set written $::env(ECO_WORK)/eco_ff.sdc
    write_sdc $written
    set file [open $written]
    set lines [split [read $file] \n]
    close $file
    set clocks 0
    set kept 0
    set raised 0
    foreach line $lines {
        if {![string match set_clock_uncertainty* $line]} continue
        if {[regexp -- {-(rise_|fall_)?(from|to)\M} $line]} { error "inter-clock uncertainty is not handled: $line" }
        if {![regexp {^set_clock_uncertainty(?: (-setup|-hold))? (\S+) (.+)$} $line -> side value objects]} {
            error "unread uncertainty line in $written: $line"
        }
        if {$side eq "-setup"} continue
        if {![string match {\[get_pins *} $objects] && ![string match {\[get_ports *} $objects]} {
            # Clock level, which also confirms the units of the written SDC
            if {abs($value - $limit) > 0.001} { error "clock hold uncertainty $value, not $limit, in $written" }
            incr clocks
            continue
        }
        if {$value >= $limit} {
            incr kept
            continue
        }
        set_clock_uncertainty -hold $limit [subst $objects]
        incr raised
    }
    if {$clocks == 0} { error "no clock hold uncertainty in $written" }
    puts "ECO uncertainty $clocks $kept $raised"

    # Endpoints
    set endpoints [sta::endpoint_count]
    set violations [sta::endpoint_violation_count min]
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count $listed]
    set worst none
    set worst_pin none
    if {[llength $ends]} {
        set first [lindex $ends 0]
        set worst [format %.2f [get_property $first slack]]
        set worst_pin [get_full_name [get_property $first endpoint]]
    }
    puts "ECO hold $endpoints $violations $worst $worst_pin"
    foreach end [lrange $ends 0 [expr {$listed - 1}]] {
        set slack [get_property $end slack]
        if {$slack >= 0} break
        puts [format "ECO hold_worst %.2f %s" $slack [get_full_name [get_property $end endpoint]]]
    }

    # SRAM inputs, without the clock pins
    set pins 0
    set unconstrained 0
    set negative 0
    set worst none
    set worst_pin none
    foreach iterm $sram_inputs {
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        incr pins
        set name [pin_name $iterm]
        set slack [get_property [timing_pin $name] slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            incr unconstrained
            continue
        }
        if {$slack < 0} { incr negative }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
    if {$worst ne "none"} { set worst [format %.2f $worst] }
    puts "ECO sram_hold $pins $unconstrained $negative $worst $worst_pin"
}

switch $::env(ECO_MODE) {
    transition { transitions }
    hold { hold }
    default { error "unknown mode $::env(ECO_MODE)" }
}

puts "ECO done"
