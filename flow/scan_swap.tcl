# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

# SCAN FLOP SWAP
# ASAP7 has no working scan_replace. Each DFFHQN becomes the SDFH of the same drive and Vt,
# which has the same D, CLK and QN, and gets SE from scan_enable here and SI at stitching.
# Synchronizer and reset-synchronizer flops stay plain.

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizer_patterns {
    u_core_reset.*
    u_reg_reset.*
    u_bridge_reset.*
    u_register_port.u_*_sync.*
}

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_enable drives nothing"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flop or latch type would be left out of the chains without notice
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name] && [$inst getName] ni $kept} {
        error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin here"
    }
}

puts "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept"
foreach name [lsort $kept] {
    puts "  kept $name"
}
