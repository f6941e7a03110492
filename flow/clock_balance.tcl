# CLOCK WIRE ESTIMATE
# The tree step estimates clock wires on M5, while every later stage and the skew check use the
# platform's figure. The balance is struck under the platform's figure, because it holds only under
# the estimate it was measured with, and that figure stays set for the repair that follows.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REGISTERS ON PORT PATHS
set port_inputs {}
set port_outputs {}
foreach port [get_ports {ingest_* load_* result_* reg_*}] {
    if {[get_name $port] in {reg_clk reg_rst_n}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend port_inputs $port
    } else {
        lappend port_outputs $port
    }
}
set on_port_path {}
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set on_port_path [get_full_name $inst] 1
}
set port_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {![dict exists $on_port_path [get_full_name $inst]] || [get_property $inst ref_name] eq "fakeram7_256x256"} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        dict set port_clock_pins [sta::sta_to_db_pin $pin] 1
    }
}
set port_clock_pins [dict keys $port_clock_pins]
puts "clock_balance: [llength $port_clock_pins] clk registers on port paths"

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : $driver}]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late rising edge, which with both corners loaded is the slow corner's
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc net_extent {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# TREE BUFFERS ABOVE THE PORT REGISTERS
# Depth counts from the clk port, so that a buffer is always judged after the buffers below it.
set depth_of {}
foreach clock_pin $port_clock_pins {
    set chain {}
    set driver [driver_of $clock_pin]
    while {$driver ne ""} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set driver [driver_of [input_of $inst]]
    }
    set depth [llength $chain]
    foreach inst $chain {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            dict set depth_of $inst $depth
        }
        incr depth -1
    }
}
set tree_buffers {}
foreach entry [lsort -integer -decreasing -index 0 [lmap {inst depth} $depth_of {list $depth $inst}]] {
    lappend tree_buffers [lindex $entry 1]
}

# MISPLACED TREE BUFFERS
# The tree builder leaves some buffers of the free-running branch tens of microns from the leaves
# they drive, so their nets run back along the strip. A buffer moves to the centre of its loads
# where that shortens its output net by more than it lengthens its input net, and the passes repeat
# until nothing moves.
set relocation_gain 20000                 ;# dbu, 20 um of wire
set moved {}
for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    foreach inst $tree_buffers {
        set output [$inst findITerm Y]
        set input [input_of $inst]
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] < 2} {
            continue
        }
        set x_sum 0
        set y_sum 0
        foreach load $loads {
            lassign [$load getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        lassign [$inst getLocation] x_old y_old
        set before [expr {[net_extent [$output getNet]] + [net_extent [$input getNet]]}]
        $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
        set after [expr {[net_extent [$output getNet]] + [net_extent [$input getNet]]}]
        if {$before - $after > $relocation_gain} {
            dict set moved [$inst getName] 1
            incr moves
        } else {
            $inst setLocation $x_old $y_old
        }
    }
    if {!$moves} {
        break
    }
}
set block [ord::get_db_block]
foreach name [dict keys $moved] {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "clock_balance: moved %s to (%.1f, %.1f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
estimate_parasitics -placement

# DELAY GROUPS
# A register behind a clock gate is delayed at the gate's clock pin, which moves its whole gated
# tree at once. A free-running register is delayed with its leaf, at the leaf buffer's input.
proc delay_point {clock_pin} {
    set leaf [[driver_of $clock_pin] getInst]
    set inst $leaf
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set driver [driver_of [input_of $inst]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [input_of $leaf]
}

set members {}
foreach clock_pin $port_clock_pins {
    dict lappend members [delay_point $clock_pin] $clock_pin
}
puts "clock_balance: [dict size $members] delay groups"

# DELAY CELLS
# Late SS delay of each cell driving one clock pin, as measured on this tree. The figures only pick
# the cell, and every round times the tree again.
set delay_cells {
    BUFx2_ASAP7_75t_L 29
    HB1xp67_ASAP7_75t_L 37
    HB2xp67_ASAP7_75t_L 53
    HB3xp67_ASAP7_75t_L 68
    HB4xp67_ASAP7_75t_L 78
}

# EARLY GROUPS
# The latest port registers cannot be made earlier, so the others are brought up towards them. A
# group that arrives well ahead of the aim gets the cell that lands it nearest the aim without
# passing the latest register. The aim sits 18 ps under the latest register rather than 25 because
# a cell adds only half as much at FF, while the tree's own spread shrinks by a fifth, so a raised
# group stays early there.
set aim_below_latest 18.0                 ;# ps at SS
set tolerance 10.0                        ;# ps under the aim that a group may stay
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    set arrivals {}
    foreach clock_pin $port_clock_pins {
        lappend arrivals [arrival $clock_pin]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set aim [expr {$latest - $aim_below_latest}]
    set added 0
    dict for {point clock_pins} $members {
        set sum 0.0
        foreach clock_pin $clock_pins {
            set sum [expr {$sum + [arrival $clock_pin]}]
        }
        set mean [expr {$sum / [llength $clock_pins]}]
        if {$mean >= $aim - $tolerance} {
            continue
        }
        set best ""
        set best_error 1e9
        foreach {cell delay} $delay_cells {
            set error [expr {abs($mean + $delay - $aim)}]
            if {$mean + $delay <= $latest && $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        if {$best eq ""} {
            continue
        }
        insert_buffer -buffer_cell $best -load_pins [sta_pin $point] \
            -buffer_name clock_balance_delay_$inserted -net_name clock_balance_net_$inserted
        incr inserted
        incr added
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_balance: round %d, port registers %.1f to %.1f ps (mean %.1f), %d cells added" \
        $round [tcl::mathfunc::min {*}$arrivals] $latest $mean $added]
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set arrivals {}
foreach clock_pin $port_clock_pins {
    lappend arrivals [arrival $clock_pin]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_balance: %d buffers moved, %d delay cells, port registers %+.1f to %+.1f ps from their mean (late, slow)" \
    [dict size $moved] $inserted [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
