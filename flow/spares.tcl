# SPARE CELLS
# Two groups for the frame-abort ECO: one beside the issue window, one beside the scatter.
# Gate inputs are tied low and the gates are dont_touch. The spare flop of each group is left
# free, clocked from clk so that the tree gives it a leaf, and stitched into a chain like any other.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_gates {
    NAND2x1 3 NOR2x1 3 INVx2 2 AOI21x1 2 OAI21x1 2 AOI22x1 2 XOR2x1 1 AND2x2 1 OR2x2 1 BUFx2 1
}

proc centre_of {pattern} {
    global block dbu
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        error "spares.tcl: no cell matches $pattern"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc place_near {inst x y index} {
    global dbu
    set step [expr {round(1.5 * $dbu)}]
    $inst setLocation [expr {$x + ($index % 6) * $step}] [expr {$y + ($index / 6) * $step}]
    $inst setPlacementStatus PLACED
}

set clock [[$block findBTerm clk] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable eq ""} {
    error "spares.tcl: no scan flop to take scan_enable from"
}

set untouchable {}
foreach {group pattern} {window u_window.* scatter u_scatter.*} {
    lassign [centre_of $pattern] x y
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    place_near $tie $x $y 0
    lappend untouchable $tie
    set index 1
    foreach {type count} $spare_gates {
        for {set i 0} {$i < $count} {incr i} {
            set gate [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_L] spare_${group}_[string tolower $type]_$i]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            place_near $gate $x $y $index
            lappend untouchable $gate
            incr index
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_${group}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    place_near $flop $x $y $index
    puts "Spare group $group: [expr {$index - 1}] gates and a flop near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
}

# global_connect skips dont_touch cells, so the supplies are joined first
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
