# Scan flop swap, run after the floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops left out
# The reset synchronizers and the ce_ready port flop keep their asynchronous-reset flops, because no
# ASAP7 scan flop has a reset pin.
set reset_sync_pattern {^(u_(ctrl_)?rst_sync[./]|u_core_rst_ctrl_sync[./]|u_ingress[./]ce_ready_port)}

# Swap
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its own name with the same nets.
set swapped 0
set kept {}
set unexpected {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp $reset_sync_pattern $name]} {
            lappend unexpected "$name ($master_name)"
            continue
        }
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            utl::error FLW 9401 "No scan flop SDFHx${drive}_ASAP7_75t_$flavour for $name."
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $scan_flop
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        if {[regexp $reset_sync_pattern $name]} {
            lappend kept $name
        } else {
            lappend unexpected "$name ($master_name)"
        }
    }
}

# Checks
# Every other register must have become a scan flop. A DFFHQx4 here means DONT_USE_CELLS lost it.
if {[llength $unexpected]} {
    utl::error FLW 9402 "[llength $unexpected] registers cannot take part in scan: [lrange $unexpected 0 9]"
}
if {[llength $kept] != 7} {
    utl::error FLW 9403 "Expected the 6 reset-synchronizer flops and the ce_ready port flop, found [llength $kept]: $kept"
}
utl::info FLW 9404 "Swapped $swapped flops for scan flops, kept [llength $kept] asynchronous-reset flops."
