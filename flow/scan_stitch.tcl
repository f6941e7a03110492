# SCAN STITCH
# Runs on the globally placed design. Chains 0 to 7 take the clk flops in eight horizontal bands
# of equal count, out along the lower half of the band and back along the upper half, so each
# chain starts and ends near the west edge. Chain 8 takes the reg_clk flops, nearest first.
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A port net is created where synthesis left the unused scan input without one
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Port buffers go just inside the core beside their pin
proc new_buffer {name input output port} {
    global block buffer_master dbu
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, [$pin xMin]))}]
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# scan_in[k] reaches the chain through its own buffer
proc connect_chain_input {chain first} {
    global block
    set port [port_net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    new_buffer "scan_in_buffer_$chain" $port $net "scan_in\[$chain\]"
    [$first findITerm SI] connect $net
}

# scan_out[k] is tied low in the RTL. The tie is cut, and the port (or its port buffer) is fed
# from the last flop of the chain.
proc connect_chain_output {chain last} {
    global block
    set name "scan_out\[$chain\]"
    set last_net [[$last findITerm QN] getNet]
    if {$last_net eq "NULL"} {
        set last_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$last findITerm QN] connect $last_net
    }
    set net [port_net $name]
    set load ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
            set load [$inst findITerm A]
            set net [$load getNet]
            continue
        }
        if {![regexp {^TIE} $master_name]} {
            error "scan_stitch.tcl: $name is driven by [$inst getName], not by a tie"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            error "scan_stitch.tcl: the tie on $name drives more than the port"
        }
        odb::dbInst_destroy $inst
        break
    }
    if {$load ne ""} {
        $load connect $last_net
    } else {
        new_buffer "scan_out_buffer_$chain" $last_net $net $name
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc stitch {chain flops} {
    connect_chain_input $chain [lindex $flops 0]
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
        if {$previous eq "NULL"} {
            global block
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$i"]
            [[lindex $flops [expr {$i - 1}]] findITerm QN] connect $previous
        }
        [[lindex $flops $i] findITerm SI] connect $previous
    }
    connect_chain_output $chain [lindex $flops end]
}

# FLOPS BY CLOCK
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch.tcl: [$inst getName] is already stitched"
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [location $inst] x y
    switch -- $source {
        clk {
            lappend core_flops [list $inst $x $y]
        }
        reg_clk {
            lappend register_flops [list $inst $x $y]
        }
        default {
            error "scan_stitch.tcl: [$inst getName] is clocked from '$source'"
        }
    }
}

# CHAINS 0 TO 7
set core_chains 8
set by_height [lsort -real -index 2 $core_flops]
set total [llength $by_height]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set size [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
    set band [lrange $by_height $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set flops {}
    foreach entry [concat $outward $homeward] {
        lappend flops [lindex $entry 0]
    }
    stitch $chain $flops
    puts "Scan chain $chain: $size flops"
}

# CHAIN 8
set register_port [[$block findBTerm "scan_in\[8\]"] getBPins]
set box [[lindex $register_port 0] getBBox]
set x [expr {[$box xMin] / double($dbu)}]
set y [expr {[$box yMin] / double($dbu)}]
set remaining $register_flops
set flops {}
while {[llength $remaining]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [lindex $remaining $i] inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    lassign [lindex $remaining $best] inst x y
    lappend flops $inst
    set remaining [lreplace $remaining $best $best]
}
stitch 8 $flops
puts "Scan chain 8: [llength $flops] flops"
