# Diagnostic, not a check: the clock path of every flop of clk, to find where
# skew comes from. Writes one line per flop: instance, late arrival in ps at
# the corner of CLOCK_LIBS, leaf net, its pin count, the number of cells up
# to the clock port, and those cells from the leaf up. Used for the skew diagnosis in runs/route-4.rst.
#   CLOCK_ODB, CLOCK_SPEF, CLOCK_LIBS (one corner), CLOCK_SDC, CLOCK_OUT
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_LIBS CLOCK_SDC CLOCK_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(CLOCK_ODB)
foreach library $::env(CLOCK_LIBS) { read_liberty $library }
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
sta::find_timing_cmd 1
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [expr {[$path arrival] * 1e12}]
}
proc chain {net} {
    set out {}
    for {set i 0} {$i < 40} {incr i} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} { lappend out PORT; break }
        set drv [lindex $drivers 0]
        set inst [get_cells -of_objects $drv]
        set ref [get_property $inst ref_name]
        lappend out "[get_full_name $inst]:$ref"
        set inpins [get_pins -quiet -of_objects $inst -filter "direction == input"]
        set next ""
        foreach p $inpins {
            set n [get_property $p lib_pin_name]
            if {$n in {A CLK}} { set next [get_nets -quiet -of_objects $p] }
        }
        if {$next eq ""} break
        set net $next
    }
    return $out
}
set cache [dict create]
set out [open $::env(CLOCK_OUT) w]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    set a [arrival $pin]
    set net [get_nets -of_objects $pin]
    set nname [get_full_name $net]
    if {![dict exists $cache $nname]} { dict set cache $nname [chain $net] }
    set c [dict get $cache $nname]
    set fo [llength [get_pins -of_objects $net]]
    puts $out [join [list [get_full_name $inst] $a $nname $fo [llength $c] [join $c ,]] \t]
}
close $out
puts "done [dict size $cache] leaf nets"
