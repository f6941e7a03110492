# DETAILED ROUTE OF THE ABORT ECO WITH THE CLOCK WIRES HELD
# The clock tree is frozen under the abort ECO, but the detailed router rips up any regular net
# near its violations, whatever its wire type: in run a08, three clock nets lost wires that way.
# A special net is never routed. So this script reads the ECO's unrouted design from its DEF
# (abort_unrouted.def, with the guides that the ECO's global route wrote), makes each held net
# (abort_held.txt: every clock net) special, with its wires, as the DEF written before the tap
# (abort_pretap.def) gives them, as special wires of the same shapes,
# routes the rest, the tap nets of abort_taps.txt among them, makes the held nets regular again
# without wires, and writes abort_routed.def. flow/abort_hold.py then puts the held nets' own DEF
# text back and gives each tap's wires to its leaf. A wire of a leaf that lies under its tap's pin
# is not held, since the pin stands for it. The design is read from DEF, as the conversion is
# known to crash the router on a design read from the database.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/abort_unrouted.def
read_guides $results/abort_unrouted.guide
# the routing layers, which the detailed router takes from the global router's settings
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shapes $results/abort_held_shapes.txt
puts [exec python3 [file join [file dirname [info script]] abort_hold.py] shapes $results/abort_pretap.def \
    $::env(TECH_LEF) $results/abort_held.txt $results/abort_taps.txt $shapes]

# HOLD
# A held net's guides go too, since the router finds them joined to no pin of a special net
# (DRT-0218).
set held {}
set rect_count 0
set via_count 0
set net NULL
set swire NULL
set file [open $shapes]
foreach line [split [read $file] \n] {
    set words [split $line]
    switch -- [lindex $words 0] {
        net {
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                error "abort_route.tcl: held net [lindex $words 1] is not in the design"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net setSpecial
            $net clearGuides
            set swire [odb::dbSWire_create $net ROUTED]
            lappend held $net
        }
        rect {
            lassign $words - layer_name x0 y0 x1 y1 direction
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "abort_route.tcl: no layer $layer_name"
            }
            set width [expr {$direction eq "H" ? $y1 - $y0 : $x1 - $x0}]
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE \
                [expr {$direction eq "H" ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}] $width
            incr rect_count
        }
        via {
            lassign $words - via_name x y
            set via [$block findVia $via_name]
            if {$via eq "NULL"} {
                set via [$tech findVia $via_name]
            }
            if {$via eq "NULL"} {
                error "abort_route.tcl: no via $via_name"
            }
            odb::dbSBox_create $swire $via $x $y COREWIRE
            incr via_count
        }
        "" {}
        default {
            error "abort_route.tcl: unread line in [file tail $shapes]: $line"
        }
    }
}
close $file
puts "ECO: [llength $held] held nets made special, $rect_count wire rectangles and $via_count vias"

# SPACING OF HELD NETS WITH A RULE
# A special net's wires carry no non-default rule, so the router may lay a wire on the track next
# to a trunk wire, which clock_trunk keeps free by double spacing. In run a10 it laid 324.6 um of
# wire there: eight trunk nets gained 1.5 to 3.7 fF of coupling, clk reached the registers up to
# 15 ps later at FF, and input and scan paths lost hold. Each held wire on a layer where its rule
# spaces wider than the layer therefore gets an obstruction on every track that the rule keeps
# free beside it, as wide as the layer's wires and as long as the wire, for the route only.
set keepouts {}
foreach net $held {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
                continue
            }
            set spacing [$layer_rule getSpacing]
            set pitch [$layer getPitch]
            set half [expr {[$layer getWidth] / 2}]
            set horizontal [expr {[$box getDir] == $::odb::dbSBox_HORIZONTAL}]
            set width [expr {$horizontal ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
            set center [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            for {set track 1} {$track * $pitch - ($width + [$layer getWidth]) / 2 < $spacing} {incr track} {
                foreach side {-1 1} {
                    set offset [expr {$center + $side * $track * $pitch}]
                    if {$horizontal} {
                        lappend keepouts [odb::dbObstruction_create $block $layer [$box xMin] [expr {$offset - $half}] \
                            [$box xMax] [expr {$offset + $half}]]
                    } else {
                        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$offset - $half}] [$box yMin] \
                            [expr {$offset + $half}] [$box yMax]]
                    }
                }
            }
        }
    }
}
puts "ECO: [llength $keepouts] track obstructions beside held wires with a wider spacing rule"

# ROUTE
source [file join [file dirname [info script]] route_eco.tcl]
require_guides abort_route.tcl
route_with_access_retries abort_route.tcl $::env(REPORTS_DIR)/abort_route_drc.rpt $::env(REPORTS_DIR)/abort_route 1
puts "ECO: [drt::detailed_route_num_drvs] router violations left"

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# The held nets go back to regular nets without wires; their DEF text is put back afterwards
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $results/abort_routed.def
