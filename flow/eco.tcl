# START
# The routed database before fill and the SDC as read before the tree. The SDC is read again once
# the parasitics are in, so that the port budgets count from the mean clock arrival as extracted.
# A second pass (ECO_PASS=2) starts from the first pass's result, 5_4_eco.odb, mends what its
# route and extraction left, and writes 5_5_eco.odb; the router report that names its leftovers
# is the first pass's.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$pass ni {1 2}} {
    error "eco.tcl: ECO_PASS is $pass, not 1 or 2"
}
set eco_input [expr {$pass == 1 ? "5_3_fillcell.odb" : "5_4_eco.odb"}]
set eco_name [expr {$pass == 1 ? "5_4_eco" : "5_5_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input 3_place.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] groute_setup.tcl]
source [file join [file dirname [info script]] repair_design.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ECO_STOP_BEFORE_ROUTE=1 ends the script before detailed routing. With a copy of 5_1_grt.odb in
# place of the routed database, it tries the edits on the global router's estimates.
set stop_before_route [expr {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)}]
if {!$routed && !$stop_before_route} {
    error "eco.tcl: $eco_input has no wires"
}

# PARASITICS
# A routed database is extracted with the platform's rules in a session of its own, since the
# extraction stays in the database that this session writes, and the SPEF is read for each corner.
# The nets that the repair changes then take placement estimates. With the global router as their
# source, repair_design stopped on the routed database (RSZ-0074), because the routes that the
# router reads back from the stored guides do not reach every pin. repair_timing takes the router
# as source again while every net still has wires, which the slew repair's buffers end.
# A database without wires takes the global router's estimate instead.
proc extract_spef {database name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    file delete $spef
    set script "read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef"
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $script \
        > $::env(LOG_DIR)/$name.log 2>@1
    if {![file exists $spef]} {
        error "eco.tcl: extraction of [file tail $database] wrote no SPEF (see $name.log)"
    }
    return $spef
}

proc read_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -global_routing
        return
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    est::set_parasitics_src placement
}

proc report_figures {title} {
    puts "\n$title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    set output_worst INF
    set output_failing 0
    foreach port [all_outputs] {
        set slack [get_property $port slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {$output_worst eq "INF" || $slack < $output_worst} {
            set output_worst $slack
        }
        if {$slack < 0} {
            incr output_failing
        }
    }
    puts "output setup worst: [expr {$output_worst eq "INF" ? "INF" : [format %.1f $output_worst]}]"
    puts "setup endpoints failing: [sta::endpoint_violation_count max] ($output_failing outputs)"
    puts "hold endpoints failing: [sta::endpoint_violation_count min]"
    puts "slew violations: [sta::max_slew_violation_count]"
    puts "capacitance violations: [sta::max_capacitance_violation_count]"
    foreach {side count} {max 5 min 3} {
        set ends {}
        foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
            lappend ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
        }
        foreach {name slack} $ends {
            puts [format "  %s %7.1f  %s" [expr {$side eq "max" ? "setup" : "hold "}] $slack $name]
        }
    }
}

set spef ""
if {$routed} {
    set spef [extract_spef $::env(RESULTS_DIR)/$eco_input ${eco_name}_before]
}
read_parasitics $spef
set ::clock_tree_built 1
source $::env(CLE_SDC_FILE)
read_parasitics $spef
report_figures "Before the ECO ([expr {$routed ? "extracted" : "global route estimate"}])"

# DRIVERS OF SLEW MISSES
# Read on the extracted parasitics, before any repair replaces them by estimates: the driver of
# each net with a pin over its slew limit, with its master
proc slew_miss_drivers {} {
    global block
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            continue
        }
        set slash [string last / $pin]
        if {$slash < 0} {
            # a port, whose driver is outside the block
            continue
        }
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco.tcl: slew miss at $pin, whose cell is not in the design"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco.tcl: slew miss at $pin, which is on no net"
        }
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                dict set drivers [[$term getInst] getName] [[[$term getInst] getMaster] getName]
            }
        }
    }
    return $drivers
}
set slew_drivers [slew_miss_drivers]
puts "ECO: [dict size $slew_drivers] drivers of slew misses on the extracted parasitics"

# CELLS AND CONNECTIONS BEFORE
proc cell_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc pin_nets {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set state [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    return $state
}

proc added_since {state} {
    global block
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $state [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

# Each repair step has its own cap on the cells it adds, and the ECO stops when one is passed
proc check_cap {step state cap} {
    set count [llength [added_since $state]]
    puts "ECO: $step added $count cells (cap $cap)"
    if {$count > $cap} {
        error "eco.tcl: $step added $count cells, over its cap of $cap"
    }
}

remove_fillers
set cells_before [cell_state]
set nets_before [pin_nets]

# The repair commands reroute each net that they change within this incremental session, with the
# global route stage's congestion settings. With the stock ones (50 rounds, no overflow allowed),
# every change would run all the rounds while any overflow remains. Without resistance-aware layer
# assignment, the incremental router put a rebuffered 110 um net on M2 and M3 in a trial, and the
# path through it lost 40 ps.
global_route -start_incremental -allow_congestion -congestion_iterations 10 -resistance_aware

# SLEW
# Slew and capacitance first, since a resized driver changes the timing that the later steps read.
set step_start [cell_state]
repair_design -verbose -max_wire_length $::max_wire_length_um
check_cap "slew repair" $step_start 130

# The repair works on placement estimates, which read low on long routed nets: in run e02 the slew
# misses went from 46 pins on estimates to 55 at sign-off, the worst a 112 um wire from a BUFx3 at
# 0.387 ns. A margin of 15% in the repair took 446 cells (run e03, stopped at its cap). So each
# buffer or inverter that drove a pin over the limit on the extracted parasitics, and that the
# repair left as it was, is made two sizes stronger. That adds no cell; its nets are routed again.
set upsize_ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc stronger_master {master} {
    global upsize_ladders
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base vt]} {
        return ""
    }
    foreach ladder $upsize_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0} {
            set stronger [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
            return [expr {$stronger eq $base ? "" : "${stronger}_ASAP7_75t_$vt"}]
        }
    }
    return ""
}
proc upsize_drivers {drivers} {
    global block
    set upsized 0
    set left 0
    foreach {driver master} $drivers {
        set inst [$block findInst $driver]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            continue
        }
        set stronger [stronger_master $master]
        if {$stronger eq ""} {
            incr left
            continue
        }
        set new_master [[ord::get_db] findMaster $stronger]
        if {$new_master eq "NULL"} {
            error "eco.tcl: no master $stronger"
        }
        $inst swapMaster $new_master
        incr upsized
    }
    return [list $upsized $left]
}
lassign [upsize_drivers $slew_drivers] upsized left_drivers
puts "ECO: $upsized drivers of slew misses made stronger, $left_drivers left (not a buffer or inverter, or the strongest)"

# SETUP BY SIZING
# Threshold swaps keep the footprint and pins, and come before sizing. Buffering, cloning and pin
# swaps are left out of this round. The margin is what run e02 lost from estimates to extraction on
# its worst paths: +5.2 ps after the edits, -24.9 ps (output setup) and -13.6 ps (setup) at
# sign-off.
set eco_setup_margin 30
set step_start [cell_state]
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -verbose
check_cap "setup sizing" $step_start 0

# SETUP AND OUTPUT PATHS BY BUFFERING
# What sizing leaves may take buffers
if {[sta::endpoint_violation_count max]} {
    set step_start [cell_state]
    repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup,buffer" -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
    check_cap "setup buffering" $step_start 40
}

# HOLD
# repair_timing -hold estimates every net again from placement. On run e04 that read the load_data
# port nets at 21 fF where extraction gives 8, so it saw u_load.gen_word[3].word[52] at +25.7 ps
# against -10.6 ps extracted, and 24 endpoints failed hold at sign-off. Hold is mended here from the
# extracted figures instead, before any buffer changes them. A miss that starts at an input port
# gets a chain of buffers between the port and its loads, any other one a chain in front of its
# register input, as long as its worst miss asks for at one buffer_delay a buffer (a BUFx2 at the
# fast corner with the early derate takes about 9 ps). A register whose setup slack is under
# setup_keep at the slow corner is left as it is. A path from an input port has a margin of its own,
# 5 ps above the others, which is what run e06 lost there from this step's figures to sign-off:
# load_data[31] took one buffer for its -4.1 ps miss and read +4.4 ps on estimates after the edits,
# -0.3 ps on the extraction after the route and -1.06 ps at sign-off, and load_data[49] and [30],
# which took none, fell from over 4 ps to +0.6 ps after the route. A margin of 10 ps on every path
# asked for 180 buffers on e06's routed database. The cap allows three buffers at each of the
# 32 input ports.
set hold_buffer $::env(HOLD_BUF_CELL)
set hold_margin 4.0
set port_hold_margin 9.0
set setup_keep 40.0
set buffer_delay 9.0
set step_start [cell_state]
# Path ends are read out before any other timing query, which frees them.
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]
}
set worst [dict create]
foreach {end start hold} $misses {
    set name [get_full_name $end]
    if {[llength [get_ports -quiet $name]]} {
        continue
    }
    set setup [get_property $end slack_max]
    if {$setup ne "INF" && $setup < $setup_keep} {
        puts "ECO: $name hold [format %.1f $hold] ps, setup slack [format %.1f $setup] ps too small for a buffer"
        continue
    }
    set start_name [get_full_name $start]
    set key [expr {[llength [get_ports -quiet $start_name]] ? [list port $start_name] : [list pin $name]}]
    if {[lindex $key 0] eq "pin" && $hold >= $hold_margin} {
        continue
    }
    if {![dict exists $worst $key] || $hold < [dict get $worst $key]} {
        dict set worst $key $hold
    }
}
set inserted 0
dict for {key hold} $worst {
    lassign $key kind name
    set count [expr {int(ceil((($kind eq "port" ? $port_hold_margin : $hold_margin) - $hold) / $buffer_delay))}]
    puts "ECO: hold [format %.1f $hold] ps at $kind $name, $count buffers"
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        if {$kind eq "port"} {
            set loads {}
            foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [$iterm getName]]
                }
            }
        } else {
            set loads [get_pins $name]
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins $loads -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        incr inserted
    }
}
puts "ECO: hold misses at [dict size $worst] input ports and register inputs, $inserted buffers"
check_cap "hold buffers" $step_start 96

set added [added_since $cells_before]
if {[llength $added] > 200} {
    error "eco.tcl: [llength $added] cells added, over the ECO's cap of 200"
}

# SLVT SHARE
# The specification allows SLVT on at most 28% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "ECO: SLVT on %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {100.0 * $slvt / $cells > 28.0} {
    error "eco.tcl: SLVT share over 28%"
}

# SLEW AFTER THE EDITS
# A buffer that the repair itself added can still drive a pin over the limit: in run e06 one pin
# read over it after the edits and again at sign-off (wire32856/A at 0.3222 ns, behind the new
# repeater wire32857, a BUFx4f). Drivers of misses on the parasitics that the repair kept are
# made two sizes stronger, as above.
lassign [upsize_drivers [slew_miss_drivers]] upsized left_drivers
puts "ECO: after the edits, $upsized drivers of slew misses made stronger, $left_drivers left"

report_figures "After the edits, on the parasitics that the repair kept"

# LEGAL PLACEMENT
# Only new and resized cells may move. Every other placed cell is locked for the legalizer.
set status [dict create]
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced] || [[$inst getMaster] getName] ne [lindex $entry 0]} {
        continue
    }
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# NETS TO REROUTE
# A net is routed again when it lost or gained a pin, or when a cell on it is new, moved or took a
# master whose pins differ. A threshold swap keeps the pins and the wires.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set db [ord::get_db]
set cells_after [cell_state]
set nets_after [pin_nets]
set touched [dict create]
set resized 0
set swapped 0
set moved 0
dict for {name entry} $cells_after {
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master_before x_before y_before orient_before
        lassign $entry master x y orient
        set same_place [expr {$x == $x_before && $y == $y_before && $orient eq $orient_before}]
        if {$master eq $master_before && $same_place} {
            continue
        }
        if {$master ne $master_before} {
            if {[pin_shapes [$db findMaster $master]] eq [pin_shapes [$db findMaster $master_before]]} {
                incr swapped
                if {$same_place} {
                    continue
                }
            } else {
                incr resized
            }
        }
        if {!$same_place} {
            incr moved
        }
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {pin net} $nets_before {
    if {![dict exists $nets_after $pin] || [dict get $nets_after $pin] ne $net} {
        dict set touched $net 1
    }
}
dict for {pin net} $nets_after {
    if {![dict exists $nets_before $pin] || [dict get $nets_before $pin] ne $net} {
        dict set touched $net 1
    }
}
set removed 0
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts "ECO: [llength $added] cells added, $removed removed, $resized resized, $swapped threshold swaps, $moved moved"

# ROUTER LEFTOVERS
# The nets named in the detailed router's last report lose their wires too, so that the router
# draws them again beside the ECO's nets rather than repairing them in place.
set leftovers 0
set base_violations 0
set drc_report $::env(REPORTS_DIR)/[expr {$pass == 1 ? "5_route_drc.rpt" : "5_4_eco_drc.rpt"}]
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*violation type:} $line]} {
            incr base_violations
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                puts "ECO: net $name of [file tail $drc_report] is not in the design"
            } elseif {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr leftovers
            }
        }
    }
    close $file
    puts "ECO: $leftovers nets named by the $base_violations violations in [file tail $drc_report] are routed again"
} else {
    puts "ECO: no router report $drc_report, so no leftover is routed again"
}

set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO: [dict size $touched] nets to route, $cleared of them lose their wires"

# A second pass that finds nothing to mend keeps the first pass's database as it is
if {$pass == 2 && ![dict size $touched]} {
    file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/$eco_name.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_name.sdc
    puts "ECO: nothing to mend, $eco_name.odb is a copy of $eco_input"
    exit
}

global_route -end_incremental -allow_congestion -congestion_iterations 10 -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# GUIDES
source [file join [file dirname [info script]] route_eco.tcl]
require_guides eco.tcl

if {$stop_before_route} {
    if {!$routed} {
        read_parasitics ""
        report_figures "After the edits, before detailed routing (global route estimate)"
    }
    puts "ECO: stopped before detailed routing (ECO_STOP_BEFORE_ROUTE)"
    exit
}

# DETAILED ROUTE
route_with_access_retries eco.tcl $::env(REPORTS_DIR)/${eco_name}_drc.rpt $::env(REPORTS_DIR)/${eco_name}_route
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$eco_name.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_name.sdc

read_parasitics [extract_spef $::env(RESULTS_DIR)/$eco_name.odb ${eco_name}_after]
report_figures "After the ECO (extracted)"

# A result with more router violations than the base's stays out of the finish
puts "ECO: $violations router violations left (base $base_violations)"
if {$violations > $base_violations} {
    error "eco.tcl: the router left $violations violations, more than the base's $base_violations"
}
