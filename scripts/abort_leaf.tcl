proc fail {message} {
    puts "FAIL  abort_leaf: $message"
    exit 1
}

foreach name {ABORT_CHECK_START ABORT_CHECK_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "no database in $name"
    }
}

proc place_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# CLOCK NETWORK
# From the clock ports through buffers, inverters and the clock inputs of clock gates. Every other
# clock pin on the way is a sink. Gives the tree's cells with their places, each sink with its
# net, the driver of each tree net, the macros with their places and each clock net's wire shapes.
proc clock_network {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set network [dict create cells {} sinks {} drivers {} macros {} wires {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set network macros [$inst getName] [place_of $inst]
        }
    }
    set frontier {}
    foreach port {clk reg_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "[file tail $path] has no net on $port"
        }
        lappend frontier [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    dict set network drivers [$net getName] [$inst getName]
                    continue
                }
                if {[regexp {^(BUF|HB|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
                    dict set network cells [$inst getName] [place_of $inst]
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } elseif {[string tolower $pin] eq "clk"} {
                    dict set network sinks [$inst getName] [list [$net getName] [place_of $inst]]
                }
            }
        }
        set frontier $next
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set seen [$net getName] 1
        }
    }
    foreach name [dict keys $seen] {
        dict set network wires $name [wire_shapes [$block findNet $name]]
    }
    return $network
}

# WIRE SHAPES
# A net's routed wire, decoded into its geometry whatever the order of its encoding: the centre
# lines of its segments on each layer and track, merged into intervals; its vias by name and place;
# and its patches by layer and the point at which they sit (the decoder gives no patch size).
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc wire_shapes {net} {
    set lines [dict create]
    set vias {}
    set patches {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set previous ""
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $::odb::dbWireDecoder_PATH - \
                $::odb::dbWireDecoder_SHORT - \
                $::odb::dbWireDecoder_VWIRE {
                    set layer [[$decoder getLayer] getName]
                    set previous ""
                } \
                $::odb::dbWireDecoder_JUNCTION {
                    set layer [[$decoder getLayer] getName]
                    set previous [lrange [$decoder getPoint] 0 1]
                } \
                $::odb::dbWireDecoder_POINT - \
                $::odb::dbWireDecoder_POINT_EXT {
                    set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                    if {$previous ne "" && $previous ne $point} {
                        lassign $previous x0 y0
                        lassign $point x1 y1
                        if {$y0 == $y1} {
                            dict lappend lines [list $layer H $y0] [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
                        } elseif {$x0 == $x1} {
                            dict lappend lines [list $layer V $x0] [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
                        } else {
                            dict lappend lines [list $layer D $x0 $y0] [list $x1 $y1]
                        }
                    }
                    set previous $point
                } \
                $::odb::dbWireDecoder_VIA - \
                $::odb::dbWireDecoder_TECH_VIA {
                    set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                    lappend vias [list [$via getName] {*}$previous]
                    set bottom [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                } \
                $::odb::dbWireDecoder_RECT {
                    lappend patches [list $layer {*}$previous]
                }
        }
    }
    set merged [dict create]
    foreach key [lsort [dict keys $lines]] {
        dict set merged $key [merge_intervals [dict get $lines $key]]
    }
    return [dict create lines $merged vias [lsort $vias] patches [lsort $patches]]
}

# The number of shapes: merged intervals, vias and patches
proc shape_count {shapes} {
    set count [expr {[llength [dict get $shapes vias]] + [llength [dict get $shapes patches]]}]
    dict for {key intervals} [dict get $shapes lines] {
        incr count [llength $intervals]
    }
    return $count
}

# The shapes of the start that the result lacks: an interval that no interval of the result on
# the same layer and track holds, a via or a patch more often in the start than in the result
proc lost_shapes {start result} {
    set lost 0
    dict for {key intervals} [dict get $start lines] {
        set held [expr {[dict exists $result lines $key] ? [dict get $result lines $key] : {}}]
        foreach interval $intervals {
            lassign $interval low high
            set found 0
            foreach other $held {
                if {[lindex $other 0] <= $low && $high <= [lindex $other 1]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr lost
            }
        }
    }
    foreach part {vias patches} {
        set left [dict create]
        foreach item [dict get $result $part] {
            dict incr left $item
        }
        foreach item [dict get $start $part] {
            if {[dict exists $left $item] && [dict get $left $item] > 0} {
                dict incr left $item -1
            } else {
                incr lost
            }
        }
    }
    return $lost
}

set start [clock_network $::env(ABORT_CHECK_START)]
set result [clock_network $::env(ABORT_CHECK_DB)]
puts "  [file tail $::env(ABORT_CHECK_START)] to [file tail $::env(ABORT_CHECK_DB)]"
puts "  [dict size [dict get $start cells]] tree cells, [dict size [dict get $start sinks]] sinks and [dict size [dict get $start macros]] macros in the start"

set faults {}

# TREE AND MACROS
foreach part {cells macros} label {"tree cell" macro} {
    set before [dict get $start $part]
    set after [dict get $result $part]
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set was [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
        set is [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
        if {$was ne $is} {
            lappend faults "$label [string map {\\ {}} $name] was $was, is $is"
        }
    }
}

# NEW SINKS
# A sink missing by name with a sink of the same master in its exact place is the same flop renamed.
set start_sinks [dict get $start sinks]
set result_sinks [dict get $result sinks]
set start_leaves [dict create]
set missing [dict create]
dict for {name entry} $start_sinks {
    lassign $entry net place
    dict incr start_leaves $net
    if {![dict exists $result_sinks $name]} {
        dict set missing $place $name
    }
}
set new_sinks 0
dict for {name entry} $result_sinks {
    lassign $entry net place
    set plain [string map {\\ {}} $name]
    if {[dict exists $start_sinks $name]} {
        set old_net [lindex [dict get $start_sinks $name] 0]
        if {$old_net ne $net} {
            lappend faults "$plain moved from $old_net to $net"
        }
        continue
    }
    if {[dict exists $missing $place]} {
        set old_net [lindex [dict get $start_sinks [dict get $missing $place]] 0]
        if {$old_net ne $net} {
            lappend faults "$plain (renamed) moved from $old_net to $net"
        }
        continue
    }
    incr new_sinks
    if {![dict exists $start_leaves $net]} {
        lappend faults "new sink $plain is on $net, which is no leaf of the start's tree"
        continue
    }
    set driver [dict get $result drivers $net]
    if {$driver ne [dict get $start drivers $net]} {
        lappend faults "new sink $plain is on $net, now driven by [string map {\\ {}} $driver]"
        continue
    }
    puts "  new sink $plain on $net, driven by [string map {\\ {}} $driver], [dict get $start_leaves $net] sinks in the start"
}

# CLOCK WIRES
# Every clock net of the start (those of the network above and those of signal type CLOCK) keeps
# its routed wires. A leaf net that took a new sink keeps every shape of the start and may add the
# shapes that reach the new sink's pin; the added shapes are counted.
set start_wires [dict get $start wires]
set result_wires [dict get $result wires]
set new_sink_nets [dict create]
dict for {name entry} $result_sinks {
    if {![dict exists $start_sinks $name]} {
        dict set new_sink_nets [lindex $entry 0] 1
    }
}
set wired 0
set equal 0
set extended 0
set added_shapes 0
set start_shapes 0
dict for {net shapes} $start_wires {
    set count [shape_count $shapes]
    if {!$count} {
        continue
    }
    incr wired
    incr start_shapes $count
    set plain [string map {\\ {}} $net]
    if {![dict exists $result_wires $net]} {
        lappend faults "clock net $plain is missing from the result"
        continue
    }
    set now [dict get $result_wires $net]
    if {$now eq $shapes} {
        incr equal
        continue
    }
    set lost [lost_shapes $shapes $now]
    set added [expr {[shape_count $now] - $count + $lost}]
    if {$lost || ![dict exists $new_sink_nets $net]} {
        lappend faults "clock net $plain has $lost of its $count wire shapes changed and $added new"
        continue
    }
    incr extended
    incr added_shapes $added
    puts "  clock net $plain keeps its $count wire shapes and adds $added for its new sinks"
}
if {!$wired} {
    fail "the start has no routed clock net"
}
puts "  $wired routed clock nets in the start with $start_shapes wire shapes: $equal with equal wires, $extended that keep theirs and add $added_shapes shapes for new sinks"

foreach fault [lrange $faults 0 9] {
    puts "  $fault"
}
if {!$new_sinks} {
    fail "the result has no new sink"
}
if {[llength $faults]} {
    fail "[llength $faults] changes to the clock tree, its sinks or the macros"
}
puts "PASS  abort_leaf: $new_sinks new sinks on leaves of the start's tree, tree cells, clock wires and macros unchanged"
