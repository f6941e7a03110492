# Timing ECO on the routed database: repair from extracted parasitics, then reroute only the nets
# whose pins changed or moved. Run by make eco; it reads 5_3_fillcell.odb and writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CLE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_slack {title} {
    puts "\n$title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "setup endpoints failing: [sta::endpoint_violation_count max]"
    puts "hold endpoints failing: [sta::endpoint_violation_count min]"
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "Routed, extracted"

# CELLS BEFORE
proc cell_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

remove_fillers
set before [cell_state]

# REPAIR
# Setup is met on the routed design (+70.7 ps in run r09), and hold fails on the scan inputs of
# registers whose clock branch arrives late. repair_timing was tried first: with the global
# router's parasitics it routed again after every buffer and had not finished its first pass
# after 40 minutes, and with placement estimates beside the extraction the session read setup
# and hold figures that matched neither (run r09). So hold is mended here from the extracted
# timing read once: each register data pin under the margin gets a chain of delay cells in front
# of it, as many as its hold slack needs and its setup slack allows. Nothing is timed between the
# insertions, so the global router is not called for each.
set hold_margin 10.0
set delay_cell HB4xp67_ASAP7_75t_L      ;# about 31 ps at FF and 60 ps at SS on a short net
set delay_fast 28.0
set delay_slow 70.0
set setup_keep 20.0
set plan {}
set short 0
foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold == "INF" || $hold >= $hold_margin} {
        continue
    }
    set setup [get_property $pin slack_max]
    set need [expr {int(ceil(($hold_margin - $hold) / $delay_fast))}]
    set room [expr {($setup eq "" || $setup == "INF") ? $need : int(floor(($setup - $setup_keep) / $delay_slow))}]
    set count [expr {min($need, $room)}]
    if {$count < $need} {
        incr short
    }
    if {$count > 0} {
        lappend plan [list [get_full_name $pin] $count]
    }
}
puts "ECO: [llength $plan] register inputs under the hold margin get delay cells, $short of them fewer than they need"

global_route -start_incremental -allow_congestion
set inserted 0
foreach entry $plan {
    lassign $entry name count
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        incr inserted
    }
}
puts "ECO: $inserted delay cells inserted"
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again
set after [cell_state]
set touched [dict create]
foreach name [dict keys $after] {
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr removed
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $after] cells, [expr {[dict size $after] - [dict size $before] + $removed}] added, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The router can stop with DRT-1231 on a pin that lost its access point, on a net that the ECO
# did not touch. That cell's nets then lose their wires too and the route starts again, five
# times at most; any other error stops the stage.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
            -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]} {
        break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+)/\S+ does not have access point} $message -> name]} {
        error "eco.tcl: detailed route failed: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco.tcl: detailed route failed on a pin of $name, which is not in the design: $message"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "ECO: DRT-1231 on $name, $cleared of its nets lose their wires, route attempt [expr {$attempt + 1}]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "After the ECO, extracted"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
