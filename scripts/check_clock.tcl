# Clock tree figures of one corner, for scripts/check_clock.py

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBS CLOCK_RC CLOCK_NAME CLOCK_PORT_INPUTS CLOCK_TRANSITION_LIMIT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

read_db $::env(CLOCK_ODB)
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
set_cmd_units -time ps

# The project's SDC propagates the clocks only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "CLOCK parasitics spef $::env(CLOCK_SPEF)"
} else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    puts "CLOCK parasitics estimated placement"
}

# Arrivals are searched only on demand
sta::find_timing_cmd 1

set clock [sta::find_clock $::env(CLOCK_NAME)]
if {$clock eq "NULL" || $clock eq ""} { error "no clock $::env(CLOCK_NAME) in $::env(CLOCK_SDC)" }

# Transition on every pin of every clock net
set limit $::env(CLOCK_TRANSITION_LIMIT)
set net_count 0
set pin_count 0
set over 0
set worst 0.0
set worst_pin none
set tree_nets 0
foreach net [sta::find_all_clk_nets] {
    incr net_count
    if {[string match clknet_* [$net getName]]} { incr tree_nets }
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "clock net [$net getName]: no timing pin $name" }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { error "no transition at $name" }
        incr pin_count
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
puts "CLOCK tree $tree_nets"
puts "CLOCK transition $net_count $pin_count $over [format %.2f $worst] $worst_pin"

# Arrival of the rising clock at a pin, midway between the early and late paths, which
# takes out the on-chip variation derates
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} { return "" }
        lappend times [expr {[$path arrival] * 1e12}]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc summary {label pins} {
    set times {}
    set unclocked 0
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} { incr unclocked; continue }
        lappend times $time
    }
    if {[llength $times] == 0} {
        puts "CLOCK $label 0 $unclocked"
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "CLOCK %s %d %d %.2f %.2f %.2f" $label [llength $times] $unclocked \
              [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Flops of the clock, without the SRAMs and clock gates
set flop_pins {}
set flop_instances [dict create]
foreach pin [all_registers -clock $::env(CLOCK_NAME) -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend flop_pins $pin
    dict set flop_instances [get_full_name $instance] $pin
}
summary flops $flop_pins

# Port registers: flops whose D is fed from one of the given input ports, and flops that drive an output port
proc trace {start direction roles} {
    set found {}
    set seen [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set vertex [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set key [get_full_name [$vertex pin]]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$direction eq "backward" && $role eq "Reg Clk to Q"} {
                lappend found [$edge from_pin]
            } elseif {$role in $roles} {
                lappend queue [expr {$direction eq "forward" ? [$edge to] : [$edge from]}]
            }
        }
        $edges finish
        if {$direction eq "forward"} { lappend found [$vertex pin] }
    }
    return $found
}

set port_flops [dict create]
set combinational {wire combinational "tristate enable" "tristate disable"}
foreach port [get_ports $::env(CLOCK_PORT_INPUTS)] {
    if {[get_property $port direction] ne "input"} continue
    foreach vertex [[sta::find_pin [get_full_name $port]] vertices] {
        foreach pin [trace $vertex forward $combinational] {
            set instance [$pin instance]
            if {$instance eq "NULL" || $instance eq ""} continue
            set name [get_full_name $instance]
            if {![dict exists $flop_instances $name]} continue
            set clock_pin [dict get $flop_instances $name]
            if {[get_full_name $pin] ne [get_full_name $clock_pin]} { dict set port_flops $name $clock_pin }
        }
    }
}
foreach port [all_outputs] {
    foreach vertex [[sta::find_pin [get_full_name $port]] vertices] {
        foreach pin [trace $vertex backward $combinational] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $flop_instances $name]} { dict set port_flops $name $pin }
        }
    }
}
summary ports [dict values $port_flops]

# SRAM clock pins
set sram_pins {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$instance getMaster] getName]]} {
        set pin [sta::find_pin "[$instance getName]/clk"]
        if {$pin eq "NULL" || $pin eq ""} { error "SRAM [$instance getName] has no clk pin" }
        lappend sram_pins $pin
    }
}
summary srams $sram_pins

puts "CLOCK done"
