# START
# make abort starts from the base variant's final database (ABORT_START), because it is the layout
# that sign-off judged and that the frozen check compares with. A trial names an earlier database
# and gives ABORT_ROUTE=0, which stops after the legal placement and the counts. The result is
# 6_1_fill.odb of the abort variant, which the stock finish takes to GDS.
source $::env(SCRIPTS_DIR)/load.tcl
set start [file normalize $::env(ABORT_START)]
set route [expr {![info exists ::env(ABORT_ROUTE)] || $::env(ABORT_ROUTE) ne "0"}]
if {![file exists $start] || ![file exists [file rootname $start].sdc]} {
    error "abort_eco.tcl: no start database and SDC at [file rootname $start]"
}

# load_design reads from the results folder, so the start is given relative to it
set up [lrepeat [expr {[llength [file split [file normalize $::env(RESULTS_DIR)]]] - 1}] ..]
set relative [file join {*}$up {*}[lrange [file split $start] 1 end]]
load_design $relative [file rootname $relative].sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] groute_setup.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "ECO: start [file tail $start], [expr {$route ? {routed to the end} : {stopped after placement}}]"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY RTL NAME
# Synthesis keeps register names, with a suffix for the flop type and escaped brackets.
set register_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set register_of $name $inst
    }
}

proc register {name} {
    global register_of
    if {![dict exists $register_of $name]} {
        error "abort_eco.tcl: no register $name"
    }
    return [dict get $register_of $name]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_source {master} {
    return [regexp {^(S?DFF|SDF|DHL|DLL|ICG|fakeram|TIE)} $master]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc distance {net x y} {
    set drive [driver $net]
    if {$drive eq "NULL"} {
        return 1e12
    }
    lassign [location $drive] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# PARASITICS
# The base's extracted SPEF times the start. A trial start without one, such as the global route,
# is timed on placement estimates, and its slack figures are estimates.
set spef [file rootname $start].spef
if {$route && ![file exists $spef]} {
    error "abort_eco.tcl: no SPEF beside [file tail $start]"
}
suppress_message STA 1650
set flow_dir [file dirname [file normalize [info script]]]

# A start net whose pins changed keeps its name, so the SPEF would give it the base's wires. Those
# nets are left out of the SPEF that is read, and take placement estimates like the new nets.
proc read_parasitics {} {
    global spef
    estimate_parasitics -placement
    if {![file exists $spef]} {
        return
    }
    set source $spef
    set skipped [changed_start_nets]
    if {[llength $skipped]} {
        set list $::env(RESULTS_DIR)/abort_spef_skipped.txt
        set file [open $list w]
        foreach net $skipped {
            puts $file [$net getName]
        }
        close $file
        set source $::env(RESULTS_DIR)/abort_start.spef
        exec python3 [file join $::flow_dir spef_without.py] $spef $list $source
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $source
    }
    puts "ECO: SPEF read without [llength $skipped] changed start nets, which take placement estimates"
}

# The pins of each net, and the start nets whose pins have changed since
proc net_pins {} {
    global block
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc changed_start_nets {} {
    global block pins_before
    if {![info exists pins_before]} {
        return {}
    }
    set result {}
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
            lappend result [$block findNet $name]
        }
    }
    return $result
}

read_parasitics
puts "ECO: parasitics [expr {[file exists $spef] ? "from [file tail $spef]" : "estimated from placement"}]"

# SLACK BEFORE THE ECO
# Every path that gains a term must show 40 ps of setup slack at SS on the base. ingest_reserved
# has no path in the base, so ingest_valid stands for it. The take and fill paths start at the
# lane pending flops, whose outputs take the masks, and also stand for the abort_clear flops on
# the same leaf. The pin paths into the lane pending flops and result_ready's paths into the
# readout registers gain no term and are left out.
proc register_pins {patterns pin} {
    global register_of
    set pins {}
    dict for {name inst} $register_of {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend pins [get_pins [$inst getName]/$pin]
                break
            }
        }
    }
    if {![llength $pins]} {
        error "abort_eco.tcl: no register matches $patterns"
    }
    return $pins
}

proc report_slack {when} {
    set margin 40.0
    set short 0
    set lane_clocks [register_pins {u_ingest.offer_pending*} CLK]
    foreach {path from to} [list \
        "window refill" {} [register_pins {u_window.entry_valid* u_window.entry_blocker*} D] \
        "take and fill, ingest" $lane_clocks [register_pins {u_ingest.offer_pending* u_ingest.head} D] \
        "take and fill, window" $lane_clocks [register_pins {u_window.entry_*} D] \
        "ingest pins" [get_ports ingest_valid] [register_pins {u_ingest.frame_active u_ingest.frame_parity u_ingest.ingest_ready u_ingest.abort_clear*} D] \
        "continuation write" {} [register_pins {u_window.cont_valid*} D] \
        "issue register" {} [register_pins {gen_bank*.u_bank.issue_read} D] \
        "accumulator clear" [all_registers -clock_pins] [register_pins {u_readout.clear* u_readout.buffer_free* u_readout.buffer_filling*} D]] {
        set options [list -to $to -path_delay max -group_path_count 1 -sort_by_slack -scenes slow]
        if {[llength $from]} {
            lappend options -from $from
        }
        set worst [lindex [find_timing_paths {*}$options] 0]
        if {$worst eq ""} {
            error "abort_eco.tcl: no timed path for $path"
        }
        set slack [get_property $worst slack]
        if {$slack < $margin} {
            incr short
        }
        puts [format "ECO: slack %s, %-22s %7.1f ps at SS, %3d endpoints, worst %s from %s%s" $when $path $slack [llength $to] \
            [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]] \
            [expr {$slack < $margin ? ", under the 40 ps margin" : ""}]]
    }
    puts "ECO: $short of 7 paths under the 40 ps margin $when the ECO"
}

report_slack before

# LOGIC SIMULATION
# Internal nets lose their names in synthesis, so the ECO finds them by function: the cones are
# simulated on random register states and inputs, 512 patterns at once, and a net whose values
# equal those of an RTL expression stands for that signal. A third of the patterns set a bit one
# time in eight and a third seven times in eight, so that wide ORs and ANDs (a grant behind seven
# blocker flags) take both values.
expr {srand(7)}
set width 512
set mask [expr {(1 << $width) - 1}]
set value [dict create]
set cell_function [dict create]
set sparse_patterns 0
set dense_patterns 0
for {set bit 0} {$bit < $width} {incr bit} {
    switch -- [expr {$bit % 3}] {
        1 {set sparse_patterns [expr {$sparse_patterns | (1 << $bit)}]}
        2 {set dense_patterns [expr {$dense_patterns | (1 << $bit)}]}
    }
}

proc uniform_word {} {
    global width mask
    set word 0
    for {set bit 0} {$bit < $width} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$word & $mask}]
}

proc random_word {} {
    global sparse_patterns dense_patterns mask
    set first [uniform_word]
    set second [uniform_word]
    set third [uniform_word]
    set sparse [expr {$first & $second & $third & $sparse_patterns}]
    set dense [expr {($first | $second | $third) & $dense_patterns}]
    set even [expr {$first & ~($sparse_patterns | $dense_patterns) & $mask}]
    return [expr {$sparse | $dense | $even}]
}

# Liberty functions become Tcl lambdas over the input pin values
proc function_of {master pin} {
    global cell_function
    set key $master/$pin
    if {![dict exists $cell_function $key]} {
        set cell [lindex [get_lib_cells */$master] 0]
        set port [$cell find_liberty_port $pin]
        set text [$port function]
        if {$text eq ""} {
            error "abort_eco.tcl: $master/$pin has no function"
        }
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + | ! ~} $text] {$&} body
        dict set cell_function $key [list $inputs [list $inputs "expr {$body}"]]
    }
    return [dict get $cell_function $key]
}

proc net_value {net} {
    global value mask
    set name [$net getName]
    if {[dict exists $value $name]} {
        return [dict get $value $name]
    }
    set drive [driver $net]
    if {$drive eq "NULL"} {
        set result [expr {[llength [$net getBTerms]] ? [random_word] : 0}]
    } else {
        set master [master_of $drive]
        if {[string match TIEHI* $master]} {
            set result $mask
        } elseif {[string match TIELO* $master]} {
            set result 0
        } elseif {[is_source $master]} {
            set result [random_word]
        } else {
            lassign [function_of $master [[$drive getMTerm] getName]] inputs lambda
            set arguments {}
            foreach pin $inputs {
                lappend arguments [net_value [pin_net [$drive getInst] $pin]]
            }
            set result [expr {[apply $lambda {*}$arguments] & $mask}]
        }
    }
    dict set value $name $result
    return $result
}

# Every register stores D and shows it inverted on QN
proc state {name} {
    global mask
    return [expr {~[net_value [pin_net [register $name] QN]] & $mask}]
}

# Nets in the fan-in of a pin, through at most depth cells
proc fanin_nets {iterm depth} {
    set found {}
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} {
                continue
            }
            lappend found $net
            set drive [driver $net]
            if {$drive eq "NULL" || [is_source [master_of $drive]]} {
                continue
            }
            foreach input [[$drive getInst] getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# The candidate nearest (x, y) that carries the expression, as {net 1}, or its inverse, as {net 0}
proc find_net {reference candidates x y} {
    global mask
    set best {}
    set best_distance Inf
    foreach net $candidates {
        set values [net_value $net]
        if {$values == $reference} {
            set polarity 1
        } elseif {$values == (~$reference & $mask)} {
            set polarity 0
        } else {
            continue
        }
        set far [distance $net $x $y]
        if {$far < $best_distance} {
            set best [list $net $polarity]
            set best_distance $far
        }
    }
    return $best
}

# NEW CELLS
set added {}
set touched [dict create]
set cell_count 0
set net_count 0

proc new_net {} {
    global block net_count
    incr net_count
    return [odb::dbNet_create $block "abort_net_$net_count"]
}

# connections map a pin to a net
proc new_cell {master connections {name ""}} {
    global block db added cell_count
    incr cell_count
    if {$name eq ""} {
        set name "abort_cell_$cell_count"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "abort_eco.tcl: cannot create $name ($master)"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    return $inst
}

proc output_net {inst pin} {
    set net [new_net]
    [$inst findITerm $pin] connect $net
    return $net
}

# A gate in front of an input pin: the pin's old net becomes the gate input named by OLD
proc gate_in_front {iterm master connections} {
    global touched
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    set net [new_net]
    $iterm disconnect
    $iterm connect $net
    set resolved {}
    foreach {pin source} $connections {
        lappend resolved $pin [expr {$source eq "OLD" ? $old : $source}]
    }
    set gate [new_cell $master $resolved]
    [$gate findITerm Y] connect $net
    return $gate
}

# Inverse of a net, from a lightly loaded inverter already on it or a new one. An inverter behind
# buffers or on a wide net arrives late, and the abort terms sit on the window's tightest paths.
proc inverse_of {net} {
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [string match INV* [master_of $load]]} {
            set output [[[$load getInst] findITerm Y] getNet]
            if {[llength [$output getITerms]] <= 8} {
                return $output
            }
        }
    }
    set inverter [new_cell INVx1_ASAP7_75t_L [list A $net]]
    return [output_net $inverter Y]
}

# Q and QN of a register as nets
proc register_nets {name} {
    set qn [pin_net [register $name] QN]
    return [list [inverse_of $qn] $qn]
}

# CORE RESET
# The synchronized core reset leaves u_core_reset on QN (active high) and fans out through
# buffers and inverters. Each net of the tree is kept with its polarity, 1 for the active-low form.
set reset_polarity [dict create]
set frontier [list [list [pin_net [register u_core_reset.rst_sync_n] QN] 0]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net polarity
        if {[dict exists $reset_polarity [$net getName]]} {
            continue
        }
        dict set reset_polarity [$net getName] [list $net $polarity]
        foreach load [$net getITerms] {
            set master [master_of $load]
            if {[$load isOutputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set output [[[$load getInst] findITerm Y] getNet]
            lappend next [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}]]
        }
    }
    set frontier $next
}
puts "ECO: core reset tree of [dict size $reset_polarity] nets"

proc reset_net_near {polarity x y} {
    global reset_polarity
    set best ""
    set best_distance Inf
    dict for {name entry} $reset_polarity {
        lassign $entry net net_polarity
        if {$net_polarity != $polarity} {
            continue
        }
        set far [distance $net $x $y]
        if {$far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    return $best
}

# The reset input of the gate that drives a register's D (behind buffers) and nothing else, where
# asserting it alone gives the register's reset value: {gate pin polarity}, or {} where there is none.
proc reset_input {inst reset_value} {
    global reset_polarity
    set net [pin_net $inst D]
    while {1} {
        set drive [driver $net]
        if {$drive eq "NULL" || [llength [$net getITerms]] != 2} {
            return {}
        }
        set master [master_of $drive]
        if {![is_buffer $master]} {
            break
        }
        set net [pin_net [$drive getInst] A]
    }
    if {[is_source $master]} {
        return {}
    }
    lassign [function_of $master [[$drive getMTerm] getName]] inputs lambda
    foreach pin $inputs {
        set net [pin_net [$drive getInst] $pin]
        if {![dict exists $reset_polarity [$net getName]]} {
            continue
        }
        set polarity [lindex [dict get $reset_polarity [$net getName]] 1]
        set forced 1
        set others [expr {[llength $inputs] - 1}]
        for {set combination 0} {$combination < (1 << $others)} {incr combination} {
            set arguments {}
            set bit 0
            foreach other $inputs {
                if {$other eq $pin} {
                    lappend arguments [expr {$polarity ? 0 : 1}]
                } else {
                    lappend arguments [expr {($combination >> $bit) & 1}]
                    incr bit
                }
            }
            if {([apply $lambda {*}$arguments] & 1) != $reset_value} {
                set forced 0
                break
            }
        }
        if {$forced} {
            return [list [$drive getInst] $pin $polarity]
        }
    }
    return {}
}

# A register whose next state becomes reset_value while keep is low. keep is a list of OR groups
# that are ANDed: {{a}} for a single net, {{a b}} for a OR b, {{a b} {c d}} for (a OR b) AND (c OR d).
# The term goes on the reset input where there is one, away from the late data, otherwise on D.
proc qualify {name reset_value keep} {
    global reset_edits
    set inst [register $name]
    set shape [lmap group $keep {llength $group}]
    lassign [reset_input $inst $reset_value] gate pin polarity
    if {$gate ne "" && ($polarity == 1 || $shape eq "1" || $reset_value == 1)} {
        incr reset_edits
        set iterm [$gate findITerm $pin]
        puts "ECO: $name on reset input [$gate getName]/$pin"
        if {$polarity == 0} {
            # Active-high reset input: reset OR NOT keep, as a NAND of the active-low reset and keep
            lassign [location $iterm] x y
            gate_in_front $iterm NAND2x1_ASAP7_75t_L [list A [reset_net_near 1 $x $y] B [keep_net $keep]]
            return
        }
    } elseif {$reset_value == 0} {
        set iterm [$inst findITerm D]
        puts "ECO: $name on D"
    } else {
        puts "ECO: $name on D"
        # Set by the reset but without a reset input of its own: D OR NOT keep
        set inverter [new_cell INVx1_ASAP7_75t_L [list A [keep_net $keep]]]
        gate_in_front [$inst findITerm D] OR2x2_ASAP7_75t_L [list A OLD B [output_net $inverter Y]]
        return
    }
    switch -- $shape {
        1 {
            gate_in_front $iterm AND2x2_ASAP7_75t_L [list A OLD B [lindex $keep 0 0]]
        }
        2 {
            lassign [lindex $keep 0] a b
            gate_in_front $iterm OA21x2_ASAP7_75t_L [list A1 $a A2 $b B OLD]
        }
        {2 2} {
            lassign [lindex $keep 0] a b
            lassign [lindex $keep 1] c d
            gate_in_front $iterm OA221x2_ASAP7_75t_L [list A1 $a A2 $b B1 $c B2 $d C OLD]
        }
        default {
            error "abort_eco.tcl: no gate for a keep term of shape $shape"
        }
    }
}

proc keep_net {keep} {
    switch -- [lmap group $keep {llength $group}] {
        1 {
            return [lindex $keep 0 0]
        }
        2 {
            lassign [lindex $keep 0] a b
            return [output_net [new_cell OR2x2_ASAP7_75t_L [list A $a B $b]] Y]
        }
        {2 2} {
            lassign [lindex $keep 0] a b
            lassign [lindex $keep 1] c d
            return [output_net [new_cell OA22x2_ASAP7_75t_L [list A1 $a A2 $b B1 $c B2 $d]] Y]
        }
        default {
            error "abort_eco.tcl: no keep net for $keep"
        }
    }
}

# NOT abort_clear[frame] for a frame bit given as {true inverse}: a multiplexer in OA form
proc frame_keep {frame} {
    global abort_keep
    lassign $frame true inverse
    return [list [list $inverse [lindex $abort_keep 1]] [list $true [lindex $abort_keep 0]]]
}

set reset_edits 0

# STATE BEFORE THE ECO
# The D inputs of every register that the ECO changes are simulated first, for the check below.
set changed {}
foreach name {u_ingest.frame_active u_ingest.frame_parity u_ingest.ingest_ready} {
    lappend changed $name
}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend changed "u_ingest.offer_pending\[$lane\]"
}
for {set index 0} {$index < 8} {incr index} {
    lappend changed "u_window.entry_valid\[$index\]" "u_window.cont_valid\[$index\]"
    foreach stage {issue_read sram_valid read_valid issue_frame} {
        lappend changed "gen_bank\[$index\].u_bank.$stage"
    }
}
for {set index 0} {$index < 56} {incr index} {
    lappend changed "u_window.entry_blocker\[$index\]"
}
foreach name {buffer_free buffer_filling clear} {
    lappend changed "u_readout.$name\[0\]" "u_readout.$name\[1\]"
}
set before [dict create]
foreach name $changed {
    dict set before $name [net_value [pin_net [register $name] D]]
}

# CELLS BEFORE
proc cell_state {} {
    global block
    set result [dict create]
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $result
}
set cells_before [cell_state]
set pins_before [net_pins]

global_route -start_incremental -allow_congestion

# ABORT INPUT
# ingest_reserved was unread in the base, so it gets its port buffer here, just inside the pin.
set reserved [$block findBTerm ingest_reserved]
set reserved_net [$reserved getNet]
if {$reserved_net eq "NULL"} {
    set reserved_net [odb::dbNet_create $block ingest_reserved]
    $reserved connect $reserved_net
}
set port_buffer [new_cell BUFx4f_ASAP7_75t_L [list A $reserved_net] abort_input_buffer]
set abort_net [output_net $port_buffer Y]
set pin_box [[lindex [$reserved getBPins] 0] getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {max([$core xMin] + $dbu, [$pin_box xMin])}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED
set anchored [list $port_buffer]

# ACCEPTED ABORT BEAT
# abort_accepted = accept & ingest_reserved, with accept found in the frame_active cone
set frame_active [register u_ingest.frame_active]
lassign [location [$frame_active findITerm D]] ingest_x ingest_y
set accept_reference [expr {[net_value [[$block findBTerm ingest_valid] getNet]] & [state u_ingest.ingest_ready]}]
set accept [find_net $accept_reference [fanin_nets [$frame_active findITerm D] 4] $ingest_x $ingest_y]
if {![llength $accept]} {
    error "abort_eco.tcl: no net carries ingest_valid & ingest_ready"
}
# accept arrives late from ingest_valid, so the gates behind it are SLVT
lassign $accept accept_net accept_polarity
if {$accept_polarity} {
    set not_aborting [output_net [new_cell NAND2x1_ASAP7_75t_SL [list A $accept_net B $abort_net]] Y]
    set aborting [output_net [new_cell AND2x2_ASAP7_75t_SL [list A $accept_net B $abort_net]] Y]
} else {
    set abort_inverse [output_net [new_cell INVx2_ASAP7_75t_SL [list A $abort_net]] Y]
    set not_aborting [output_net [new_cell OR2x2_ASAP7_75t_SL [list A $accept_net B $abort_inverse]] Y]
    set aborting [output_net [new_cell NOR2x1_ASAP7_75t_SL [list A $accept_net B $abort_inverse]] Y]
}
puts "ECO: accept is [$accept_net getName] ([expr {$accept_polarity ? {true} : {inverted}}])"

# ABORT FLOPS
# abort_clear[p] <= accept & ingest_abort & (frame_parity == p); the reset is the active-high
# core reset. Both flops go beside the lane pending flops, on their clock leaf.
lassign [register_nets u_ingest.frame_parity] parity parity_inverse
set reset_high [reset_net_near 0 $ingest_x $ingest_y]
set clear_data(0) [output_net [new_cell NOR3x1_ASAP7_75t_SL [list A $reset_high B $not_aborting C $parity]] Y]
set clear_data(1) [output_net [new_cell NOR3x1_ASAP7_75t_SL [list A $reset_high B $not_aborting C $parity_inverse]] Y]

set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes [register "u_ingest.offer_pending\[$lane\]"]
}

# The load of a net that starts the scan path to the next stage, behind hold buffers if any:
# {load flop}, with the flop NULL at a chain output and {} where the net shifts nowhere
proc scan_load {net {depth 0}} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
            return [list $load $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list "" NULL]
        }
    }
    if {$depth < 64} {
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && [is_buffer [master_of $load]]} {
                set path [scan_load [pin_net [$load getInst] Y] [expr {$depth + 1}]]
                if {[llength $path]} {
                    return [list $load [lindex $path 1]]
                }
            }
        }
    }
    return {}
}

# Chain of each scan flop, walked from the chain inputs
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set path [scan_load $net]
        if {![llength $path] || [lindex $path 1] eq "NULL"} {
            break
        }
        set flop [lindex $path 1]
        incr count
        dict set chain_of [$flop getName] $chain
        set net [pin_net $flop QN]
    }
    dict set chain_length $chain $count
}
puts "ECO: clk chain lengths [dict values $chain_length]"

# Both new flops follow a lane pending flop in its chain, one behind the other, so the chain's
# scan data keeps its polarity. That chain grows by two flops.
set leaf [pin_net [lindex $lanes 0] CLK]
set neighbour ""
foreach lane $lanes {
    if {[pin_net $lane CLK] eq $leaf && [dict exists $chain_of [$lane getName]]
            && [lindex [scan_load [pin_net $lane QN]] 1] ni {"" NULL}} {
        set neighbour $lane
        break
    }
}
if {$neighbour eq ""} {
    error "abort_eco.tcl: no lane pending flop on [$leaf getName] has a next scan stage"
}
set chain [dict get $chain_of [$neighbour getName]]
puts "ECO: abort_clear flops follow [$neighbour getName] in chain $chain ([dict get $chain_length $chain] flops) on [$leaf getName]"

set abort_keep {}
for {set parity_value 0} {$parity_value < 2} {incr parity_value} {
    set flop [new_cell SDFHx1_ASAP7_75t_L [list D $clear_data($parity_value) CLK $leaf SE [pin_net $neighbour SE]] \
        "u_ingest.abort_clear\\\[$parity_value\\\]\$_SDFF_PN0_"]
    set scan_net [pin_net $neighbour QN]
    set keep_net [output_net $flop QN]
    set scan_path [lindex [scan_load $scan_net] 0]
    $scan_path disconnect
    $scan_path connect $keep_net
    [$flop findITerm SI] connect $scan_net
    dict set touched [$scan_net getName] $scan_net
    lassign [location [$neighbour findITerm CLK]] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend anchored $flop
    lappend abort_keep $keep_net
    set neighbour $flop
}

# FRAME STATE AND READY
# An accepted abort beat clears frame_active and ingest_ready and keeps frame_parity.
qualify u_ingest.frame_active 0 [list [list $not_aborting]]
qualify u_ingest.ingest_ready 0 [list [list $not_aborting]]
set parity_kept [output_net [new_cell NOR2x1_ASAP7_75t_SL [list A $parity_inverse B $reset_high]] Y]
gate_in_front [[register u_ingest.frame_parity] findITerm D] AO22x2_ASAP7_75t_SL \
    [list A1 $not_aborting A2 OLD B1 $aborting B2 $parity_kept]

# LANE MASKS
# The lanes of an aborted frame read as not pending in the next cycle: the older beat's frame is
# slot_frame[head], the newer beat's slot_frame[~head]. head and slot_frame join the window's
# refill path here, so each lane takes its mask in one complex gate, the gates are SLVT, and head
# and slot_frame get inverters of their own rather than their loaded ones. Scan keeps the raw QN.
proc fast_register_nets {name} {
    set qn [pin_net [register $name] QN]
    return [list [output_net [new_cell INVx2_ASAP7_75t_SL [list A $qn]] Y] $qn]
}

set slot_dropped {}
for {set slot 0} {$slot < 2} {incr slot} {
    lassign [fast_register_nets "u_ingest.slot_frame\[$slot\]"] frame frame_inverse
    lappend slot_dropped [output_net [new_cell OAI22x1_ASAP7_75t_SL \
        [list A1 $frame_inverse A2 [lindex $abort_keep 1] B1 $frame B2 [lindex $abort_keep 0]]] Y]
}
lassign [fast_register_nets u_ingest.head] head head_inverse
lassign $slot_dropped slot0 slot1
set live_inverse {}
for {set lane 0} {$lane < 8} {incr lane} {
    set pending [pin_net [lindex $lanes $lane] QN]
    set live [new_net]
    set scan_path [lindex [scan_load $pending] 0]
    foreach load [$pending getITerms] {
        if {![$load isOutputSignal] && $load ne $scan_path} {
            $load disconnect
            $load connect $live
        }
    }
    if {$lane < 4} {
        set gate [new_cell AO221x2_ASAP7_75t_SL [list A1 $head A2 $slot1 B1 $head_inverse B2 $slot0 C $pending]]
    } else {
        set gate [new_cell AO221x2_ASAP7_75t_SL [list A1 $head A2 $slot0 B1 $head_inverse B2 $slot1 C $pending]]
    }
    [$gate findITerm Y] connect $live
    lappend live_inverse $live

    # A buffer on the scan path that also feeds the lane's logic would leave that logic unmasked,
    # so the logic moves to a buffer of the same size on the masked net
    set net $pending
    while {$scan_path ne "" && [is_buffer [master_of $scan_path]]} {
        set buffer_master [master_of $scan_path]
        set net [pin_net [$scan_path getInst] Y]
        set scan_path [lindex [scan_load $net] 0]
        set logic {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && $load ne $scan_path} {
                lappend logic $load
            }
        }
        if {[llength $logic]} {
            set masked [output_net [new_cell $buffer_master [list A $live]] Y]
            foreach load $logic {
                $load disconnect
                $load connect $masked
            }
            puts "ECO: lane $lane, [llength $logic] logic loads of scan buffer net [$net getName] moved to a masked $buffer_master"
        }
    }
}

# The pending flops drove offer_pending directly in the base, and synthesis named them after it.
# They are now lane_pending, as in the abort revision's netlist.
for {set lane 0} {$lane < 8} {incr lane} {
    set flop [lindex $lanes $lane]
    if {![$flop rename "u_ingest.lane_pending\\\[$lane\\\]\$_SDFF_PN0_"]} {
        error "abort_eco.tcl: cannot rename [$flop getName]"
    }
    dict set register_of "u_ingest.lane_pending\[$lane\]" $flop
}

# WINDOW ENTRIES
# entry_keep loses the aborted frame's entries. entry_keep is not a net of its own in every
# netlist, so the qualifier goes on the registers that read it: entry_valid[j] and the seven
# blocker flags of entry j. Dropping an entry that is kept, and only such an entry, leaves the
# fill terms of these registers as they are.
for {set entry 0} {$entry < 8} {incr entry} {
    set valid [state "u_window.entry_valid\[$entry\]"]
    set behind 0
    for {set index [expr {7 * $entry}]} {$index < 7 * $entry + 7} {incr index} {
        set behind [expr {$behind | [state "u_window.entry_blocker\[$index\]"]}]
    }
    set bank_bits {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend bank_bits [state "u_window.entry_bank\[[expr {3 * $entry + $bit}]\]"]
    }
    set stall 0
    for {set bank 0} {$bank < 8} {incr bank} {
        set select $mask
        for {set bit 0} {$bit < 3} {incr bit} {
            set select [expr {$select & ((($bank >> $bit) & 1) ? [lindex $bank_bits $bit] : ~[lindex $bank_bits $bit])}]
        }
        set stalled [expr {[state "u_load.bank_blocked\[$bank\]"] | [state "u_window.cont_valid\[$bank\]"]}]
        set stall [expr {$stall | ($select & $stalled)}]
    }
    set keep_reference [expr {$valid & ($behind | $stall) & $mask}]
    set keep_reference_of($entry) $keep_reference
    set valid_register [register "u_window.entry_valid\[$entry\]"]
    lassign [location [$valid_register findITerm D]] x y
    set found [find_net $keep_reference [fanin_nets [$valid_register findITerm D] 4] $x $y]
    if {![llength $found]} {
        error "abort_eco.tcl: no net carries entry_keep\[$entry\]"
    }
    lassign $found keep_found polarity
    set free [expr {$polarity ? [inverse_of $keep_found] : $keep_found}]
    set frame [register_nets "u_window.entry_frame\[$entry\]"]
    set entry_kept [keep_net [frame_keep $frame]]
    set keep [list [list $free $entry_kept]]
    qualify "u_window.entry_valid\[$entry\]" 0 $keep
    for {set other 0} {$other < 8} {incr other} {
        if {$other != $entry} {
            set index [expr {7 * $other + ($entry < $other ? $entry : $entry - 1)}]
            qualify "u_window.entry_blocker\[$index\]" 0 $keep
        }
    }
}

# CONTINUATION REGISTERS
# link_kept = link_valid & ~abort_clear[link_frame]. A register held by a bank write keeps its
# value, so with hold = cont_valid & bank_blocked the next state is D & (~abort_clear[frame] | hold).
for {set bank 0} {$bank < 8} {incr bank} {
    set cont [register "u_window.cont_valid\[$bank\]"]
    lassign [location [$cont findITerm D]] x y
    set hold_reference [expr {[state "u_window.cont_valid\[$bank\]"] & [state "u_load.bank_blocked\[$bank\]"]}]
    set found [find_net $hold_reference [fanin_nets [$cont findITerm D] 3] $x $y]
    if {[llength $found] && [lindex $found 1]} {
        set hold [lindex $found 0]
    } else {
        set hold [output_net [new_cell NOR2x1_ASAP7_75t_L [list A [pin_net $cont QN] B [pin_net [register "u_load.bank_blocked\[$bank\]"] QN]]] Y]
    }
    set frame [register_nets "gen_bank\[$bank\].u_bank.link_frame"]
    set link_kept [keep_net [frame_keep $frame]]
    qualify "u_window.cont_valid\[$bank\]" 0 [list [list $link_kept $hold]]
}

# BANK PIPELINE
# Each stage's valid bit drops a read of the aborted frame. The issue register takes the grant's
# frame, which is the D input of issue_frame whenever grant_valid is set.
for {set bank 0} {$bank < 8} {incr bank} {
    set issue_frame [register "gen_bank\[$bank\].u_bank.issue_frame"]
    set grant_frame [pin_net $issue_frame D]
    qualify "gen_bank\[$bank\].u_bank.issue_read" 0 [frame_keep [list $grant_frame [inverse_of $grant_frame]]]
    qualify "gen_bank\[$bank\].u_bank.sram_valid" 0 [frame_keep [register_nets "gen_bank\[$bank\].u_bank.issue_frame"]]
    qualify "gen_bank\[$bank\].u_bank.read_valid" 0 [frame_keep [register_nets "gen_bank\[$bank\].u_bank.sram_frame"]]
}

# ACCUMULATOR CLEAR
# An aborted buffer goes to the clear state like a reset, on the input that carries the reset.
for {set buffer 0} {$buffer < 2} {incr buffer} {
    set keep [list [list [lindex $abort_keep $buffer]]]
    qualify "u_readout.buffer_free\[$buffer\]" 1 $keep
    qualify "u_readout.clear\[$buffer\]" 1 $keep
    qualify "u_readout.buffer_filling\[$buffer\]" 0 $keep
}
puts "ECO: [llength $added] cells before buffering, $reset_edits terms on reset inputs"

# FIRST PLACES
# A new cell starts at the centre of the placed pins on its nets, its loads first, then its narrow
# inputs, then the drivers of its wide inputs. Two passes settle new cells that only meet other
# new cells, and a cell still without a place waits for its neighbours to get theirs.
proc centre {inst} {
    set outputs {}
    set inputs {}
    set wide {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs {*}[$net getITerms]
        } elseif {[llength [$net getITerms]] <= 8} {
            lappend inputs {*}[$net getITerms]
        } else {
            lappend wide [driver $net]
        }
    }
    foreach pins [list $outputs $inputs $wide] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other $pins {
            if {$other eq "NULL"} {
                continue
            }
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [location $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    return {}
}

proc first_places {} {
    global added anchored
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach inst $added {
            if {[lsearch -exact $anchored $inst] >= 0} {
                continue
            }
            set place [centre $inst]
            if {[llength $place]} {
                $inst setLocation {*}$place
                $inst setPlacementStatus PLACED
            }
        }
    }
    set waiting [lsearch -all -inline -not [lmap inst $added {expr {[$inst isPlaced] ? "" : $inst}}] ""]
    while {[llength $waiting]} {
        set still {}
        foreach inst $waiting {
            set place [centre $inst]
            if {[llength $place]} {
                $inst setLocation {*}$place
                $inst setPlacementStatus PLACED
            } else {
                lappend still $inst
            }
        }
        if {[llength $still] == [llength $waiting]} {
            error "abort_eco.tcl: no place for [lmap inst $still {$inst getName}]"
        }
        set waiting $still
    }
}
first_places

# ABORT DISTRIBUTION
# Each abort_clear bit reaches about 45 inputs between the ingest and the far read registers.
# The lane masks beside the flop stay on its output, because their lanes start the window's
# refill path, which has no time for a buffer tree. The other loads are grouped in squares of
# 40 um, each group behind its own buffer, and a trunk buffer beside the flop drives the groups.
# The scan path stays on the flop's own output.
set group_size [expr {40 * $dbu}]
set local_reach [expr {20 * $dbu}]
set abort_tree [dict create [$abort_net getName] 0]
for {set parity_value 0} {$parity_value < 2} {incr parity_value} {
    set root [lindex $abort_keep $parity_value]
    set scan_path [lindex [scan_load $root] 0]
    lassign [location [driver $root]] flop_x flop_y
    set groups [dict create]
    foreach load [$root getITerms] {
        if {[$load isOutputSignal] || $load eq $scan_path} {
            continue
        }
        lassign [location $load] x y
        if {abs($x - $flop_x) + abs($y - $flop_y) <= $local_reach} {
            continue
        }
        dict lappend groups "[expr {$x / $group_size}],[expr {$y / $group_size}]" $load
    }
    set trunk_buffer [new_cell BUFx4f_ASAP7_75t_L [list A $root]]
    set trunk [output_net $trunk_buffer Y]
    dict set abort_tree [$root getName] 0
    dict set abort_tree [$trunk getName] 0
    dict for {square loads} $groups {
        if {[llength $loads] == 1} {
            set target $trunk
        } else {
            set buffer [new_cell [expr {[llength $loads] > 8 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}] [list A $trunk]]
            set target [output_net $buffer Y]
            dict set abort_tree [$target getName] 1
        }
        foreach load $loads {
            $load disconnect
            $load connect $target
        }
        if {[llength $loads] > 1} {
            $buffer setLocation {*}[centre $buffer]
            $buffer setPlacementStatus PLACED
        }
    }
    $trunk_buffer setLocation $flop_x $flop_y
    $trunk_buffer setPlacementStatus PLACED
    puts "ECO: abort_clear\[$parity_value\] reaches [dict size $groups] groups"
}
dict set touched [$reserved_net getName] $reserved_net

# SPARE CELLS
# A new gate whose first place lies within 25 um of an unused spare gate of the same function
# (an INVx2 spare for an INVx1) takes the spare instead, and the spare keeps its place.
set spare_reach [expr {25 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![regexp {^(SDFH|TIE)} $master]
            && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend spares $inst
    }
}
set spares_used 0
set spares_taken {}
foreach inst $added {
    set master [string map {INVx1_ INVx2_} [[$inst getMaster] getName]]
    if {[lsearch -exact $anchored $inst] >= 0 || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance $spare_reach
    foreach spare $spares {
        if {[[$spare getMaster] getName] ne $master} {
            continue
        }
        lassign [$spare getLocation] spare_x spare_y
        set far [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$far <= $best_distance} {
            set best $spare
            set best_distance $far
        }
    }
    if {$best eq ""} {
        continue
    }
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
        set tie [$spare_iterm getNet]
        if {$tie ne "NULL"} {
            dict set touched [$tie getName] $tie
            $spare_iterm disconnect
        }
        $iterm disconnect
        $spare_iterm connect $net
        dict set touched [$net getName] $net
    }
    puts "ECO: [$inst getName] ($master) uses [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
    set added [lsearch -all -inline -not -exact $added $inst]
    set spares [lsearch -all -inline -not -exact $spares $best]
    odb::dbInst_destroy $inst
    lappend spares_taken $best
    incr spares_used
}
puts "ECO: $spares_used spare gates used"

# CHECK BY SIMULATION
# With no abort every changed register takes its base next state, and with random aborts each
# takes the abort revision's. Registers fed by the lane masks are checked with the masks held
# open, and the masks on their own.
proc simulate {overrides} {
    global value block
    set kept [dict create]
    dict for {name values} $value {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set drive [driver $net]
        if {$drive eq "NULL" || [is_source [master_of $drive]]} {
            dict set kept $name $values
        }
    }
    set value [dict merge $kept $overrides]
}

dict set register_of u_ingest.abort_clear\[0\] [$block findInst "u_ingest.abort_clear\\\[0\\\]\$_SDFF_PN0_"]
dict set register_of u_ingest.abort_clear\[1\] [$block findInst "u_ingest.abort_clear\\\[1\\\]\$_SDFF_PN0_"]
set failures 0
proc expect {name values reference} {
    global failures
    if {$values != $reference} {
        puts "ECO: check failed on $name"
        incr failures
    }
}

simulate [dict create [[lindex $abort_keep 0] getName] $mask [[lindex $abort_keep 1] getName] $mask [$reserved_net getName] 0]
foreach name $changed {
    expect "$name without abort" [net_value [pin_net [register $name] D]] [dict get $before $name]
}

simulate [dict create [$slot0 getName] 0 [$slot1 getName] 0]
set clear0 [state u_ingest.abort_clear\[0\]]
set clear1 [state u_ingest.abort_clear\[1\]]
proc abort_of {frame} {
    global clear0 clear1
    return [expr {($frame & $clear1) | (~$frame & $clear0)}]
}
set reset_high_value [net_value [pin_net [register u_core_reset.rst_sync_n] QN]]
set abort_accepted [expr {$accept_reference & [net_value $reserved_net]}]
set parity_state [state u_ingest.frame_parity]
proc d_of {name} {
    return [net_value [pin_net [register $name] D]]
}
expect abort_clear\[0\] [d_of u_ingest.abort_clear\[0\]] [expr {~$reset_high_value & $abort_accepted & ~$parity_state & $mask}]
expect abort_clear\[1\] [d_of u_ingest.abort_clear\[1\]] [expr {~$reset_high_value & $abort_accepted & $parity_state & $mask}]
foreach name {u_ingest.frame_active u_ingest.ingest_ready} {
    expect $name [d_of $name] [expr {[dict get $before $name] & ~$abort_accepted & $mask}]
}
expect u_ingest.frame_parity [d_of u_ingest.frame_parity] \
    [expr {(($abort_accepted & ~$reset_high_value & $parity_state) | (~$abort_accepted & [dict get $before u_ingest.frame_parity])) & $mask}]
for {set entry 0} {$entry < 8} {incr entry} {
    set dropped [expr {[abort_of [state "u_window.entry_frame\[$entry\]"]] & $keep_reference_of($entry)}]
    expect "u_window.entry_valid\[$entry\]" [d_of "u_window.entry_valid\[$entry\]"] \
        [expr {[dict get $before "u_window.entry_valid\[$entry\]"] & ~$dropped & $mask}]
    for {set other 0} {$other < 8} {incr other} {
        if {$other != $entry} {
            set name "u_window.entry_blocker\[[expr {7 * $other + ($entry < $other ? $entry : $entry - 1)}]\]"
            expect $name [d_of $name] [expr {[dict get $before $name] & ~$dropped & $mask}]
        }
    }
}
for {set bank 0} {$bank < 8} {incr bank} {
    set prefix "gen_bank\[$bank\].u_bank"
    set hold [expr {[state "u_window.cont_valid\[$bank\]"] & [state "u_load.bank_blocked\[$bank\]"]}]
    expect "u_window.cont_valid\[$bank\]" [d_of "u_window.cont_valid\[$bank\]"] \
        [expr {[dict get $before "u_window.cont_valid\[$bank\]"] & (~[abort_of [state $prefix.link_frame]] | $hold) & $mask}]
    expect $prefix.issue_read [d_of $prefix.issue_read] \
        [expr {[dict get $before $prefix.issue_read] & ~[abort_of [dict get $before $prefix.issue_frame]] & $mask}]
    expect $prefix.sram_valid [d_of $prefix.sram_valid] \
        [expr {[dict get $before $prefix.sram_valid] & ~[abort_of [state $prefix.issue_frame]] & $mask}]
    expect $prefix.read_valid [d_of $prefix.read_valid] \
        [expr {[dict get $before $prefix.read_valid] & ~[abort_of [state $prefix.sram_frame]] & $mask}]
}
foreach buffer {0 1} clear [list $clear0 $clear1] {
    expect "u_readout.buffer_free\[$buffer\]" [d_of "u_readout.buffer_free\[$buffer\]"] [expr {[dict get $before "u_readout.buffer_free\[$buffer\]"] | $clear}]
    expect "u_readout.clear\[$buffer\]" [d_of "u_readout.clear\[$buffer\]"] [expr {[dict get $before "u_readout.clear\[$buffer\]"] | $clear}]
    expect "u_readout.buffer_filling\[$buffer\]" [d_of "u_readout.buffer_filling\[$buffer\]"] [expr {[dict get $before "u_readout.buffer_filling\[$buffer\]"] & ~$clear & $mask}]
}

simulate {}
set head_state [state u_ingest.head]
set older_frame [expr {($head_state & [state u_ingest.slot_frame\[1\]]) | (~$head_state & [state u_ingest.slot_frame\[0\]])}]
set newer_frame [expr {($head_state & [state u_ingest.slot_frame\[0\]]) | (~$head_state & [state u_ingest.slot_frame\[1\]])}]
set clear0 [state u_ingest.abort_clear\[0\]]
set clear1 [state u_ingest.abort_clear\[1\]]
for {set lane 0} {$lane < 8} {incr lane} {
    set dropped [abort_of [expr {$lane < 4 ? $older_frame : $newer_frame}]]
    expect "lane $lane mask" [net_value [lindex $live_inverse $lane]] \
        [expr {([net_value [pin_net [lindex $lanes $lane] QN]] | $dropped) & $mask}]
}
if {$failures} {
    error "abort_eco.tcl: $failures checks failed on the edited netlist"
}
puts "ECO: simulation checks passed"

# Registers pair by name with the abort revision's synthesized netlist
set synthesized [open $::env(ABORT_SYNTH)]
set text [read $synthesized]
close $synthesized
set expected [lsort -unique [lmap {match name} [regexp -all -inline {\\(\S+?)\$_[A-Z0-9_]+_ } $text] {set name}]]
set present {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        lappend present $name
    }
}
set present [lsort $present]
foreach name $expected {
    if {[lsearch -sorted -exact $present $name] < 0} {
        puts "ECO: register $name of the abort netlist is not in the database"
        incr failures
    }
}
foreach name $present {
    if {[lsearch -sorted -exact $expected $name] < 0} {
        puts "ECO: register $name is not in the abort netlist"
        incr failures
    }
}
if {$failures} {
    error "abort_eco.tcl: registers do not pair with the abort netlist"
}
puts "ECO: [llength $expected] registers pair with the abort netlist"

# CLOCK NETWORK
# From the clock ports through buffers, inverters and the clock inputs of clock gates
proc clock_network_nets {} {
    global block
    set frontier {}
    foreach port {clk reg_clk} {
        lappend frontier [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return [dict values $seen]
}
set clock_nets [dict create]
foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] $net
}
puts "ECO: [dict size $clock_nets] clock nets"

# SETUP OF TAPPED START NETS
# A new load on a start net slows the start paths through its driver. In run a08 the continuation
# registers' frame terms took gen_bank[1].u_bank.link_frame, whose path to a clock gate enable of
# the scatter then missed setup by 7.1 ps, where the base passes it by 18.6 ps. Where the driver of
# such a net has under 25 ps of setup slack and the new loads have at least 50 ps, the new loads
# go behind a buffer beside the driver. The lane masks, on the window's refill path, have less and
# stay on their flop.
read_parasitics
set tap_count 0
foreach net [changed_start_nets] {
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    set old_pins [dict get $pins_before [$net getName]]
    set drive [driver $net]
    if {$drive eq "NULL"} {
        continue
    }
    set new_loads {}
    set new_iterms {}
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[lsearch -exact $old_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] >= 0} {
            incr old_loads
        } else {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} {
                error "abort_eco.tcl: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend new_loads $pin
            lappend new_iterms $iterm
        }
    }
    if {![llength $new_loads] || !$old_loads} {
        continue
    }
    set drive_pin [get_pins -quiet [[$drive getInst] getName]/[[$drive getMTerm] getName]]
    if {![llength $drive_pin]} {
        error "abort_eco.tcl: no timing pin for the driver of [$net getName]"
    }
    set drive_slack [get_property $drive_pin slack_max]
    if {$drive_slack eq "INF" || $drive_slack >= 25.0} {
        continue
    }
    set load_slack INF
    foreach pin $new_loads {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($load_slack eq "INF" || $slack < $load_slack)} {
            set load_slack $slack
        }
    }
    if {$load_slack ne "INF" && $load_slack < 50.0} {
        puts "ECO: [$net getName] driver setup [format %.1f $drive_slack] ps, new loads [format %.1f $load_slack] ps: left on the net"
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $new_loads -buffer_name abort_tap_$tap_count -net_name abort_tap_net_$tap_count
    set buffer [[driver [[lindex $new_iterms 0] getNet]] getInst]
    $buffer setLocation {*}[location $drive]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    puts "ECO: [$net getName] driver setup [format %.1f $drive_slack] ps: [llength $new_loads] new loads behind [$buffer getName]"
    incr tap_count
}
puts "ECO: $tap_count tap buffers"

# SLEW OF THE ECO'S NETS
# In run a08, 29 pins missed the slew limit at SS, the worst on the ECO's own nets: an OA221
# placed 102 um from its driver, and a trunk buffer whose net reached six loads over 148 um.
# repair_design mends the new nets and the start nets whose pins changed. Every other net and the
# clock nets are dont_touch meanwhile, so that it does not buffer them. A dont_touch cell would stop
# it (RSZ-3006 where such a cell is a load), so a start cell that it resizes takes its old master
# back afterwards.
read_parasitics
set changed_names [dict create]
foreach net [changed_start_nets] {
    dict set changed_names [$net getName] 1
}
set frozen {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {[dict exists $clock_nets [$net getName]]
            || ([dict exists $pins_before [$net getName]] && ![dict exists $changed_names [$net getName]])} {
        $net setDoNotTouch 1
        lappend frozen $net
    }
}
set repair_start [cell_state]
repair_design
foreach net $frozen {
    $net setDoNotTouch 0
}
set repair_added 0
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $repair_start $name]} {
        lappend added $inst
        incr repair_added
    } elseif {[dict exists $cells_before $name]} {
        set master [lindex [dict get $repair_start $name] 0]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            incr restored
        }
    }
}
puts "ECO: slew repair of [dict size $changed_names] changed start nets and the new nets added $repair_added cells,\
    $restored resized start cells took their masters back"
if {$repair_added > 35} {
    error "abort_eco.tcl: the slew repair added $repair_added cells, over its cap of 35"
}

# HOLD ON THE ABORT PATHS
# The abort_clear flops launch from the ingest leaf, and registers on later leaves of the tree
# capture their paths; the abort input has no minimum input delay. A buffer goes in front of the
# abort input that misses the hold margin by most, upstream first, as long as its setup slack
# allows, and the timing is updated after each. New nets and the start nets whose pins changed
# take placement estimates, the others the base's extracted parasitics.
#
# The inputs on a start net whose pins changed are candidates too, scan inputs among them. In run
# a08 the lane pending flop lane_pending[1] kept only its scan load, slot_frame[0]/SI, once the
# masks took its other loads, and that path missed hold by 10.6 ps at FF, since the ECO timed the
# net on the base's wires, which still carried the moved loads.
read_parasitics
set hold_margin 10.0
set setup_keep 60.0
set hold_limit 40
set hold_count 0
set hold_nets {}
foreach {name depth} $abort_tree {
    lappend hold_nets $name $depth 0
}
foreach net [changed_start_nets] {
    if {![dict exists $abort_tree [$net getName]] && ![dict exists $clock_nets [$net getName]]} {
        lappend hold_nets [$net getName] 0 1
    }
}
puts "ECO: hold looked at on [expr {[llength $hold_nets] / 3}] nets"
while {$hold_count < $hold_limit} {
    set worst {}
    foreach {name depth any_pin} $hold_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || (!$any_pin && [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L")} {
                continue
            }
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $hold == "INF" || $hold >= $hold_margin || ($setup ne "INF" && $setup < $setup_keep)} {
                continue
            }
            set key [list [expr {round($hold)}] $depth]
            if {![llength $worst] || [lindex $key 0] < [lindex $worst 0 0]
                    || ([lindex $key 0] == [lindex $worst 0 0] && $depth < [lindex $worst 0 1])} {
                set worst [list $key $pin $iterm $hold]
            }
        }
    }
    if {![llength $worst]} {
        break
    }
    lassign $worst key pin iterm hold
    puts "ECO: [get_full_name $pin] hold [format %.1f $hold] ps, buffer $hold_count"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name abort_hold_$hold_count -net_name abort_hold_net_$hold_count
    set buffer [[driver [$iterm getNet]] getInst]
    if {![$buffer isPlaced]} {
        $buffer setLocation {*}[location $iterm]
        $buffer setPlacementStatus PLACED
    }
    lappend added $buffer
    incr hold_count
}
puts "ECO: $hold_count hold buffers"
if {[llength $added] > 250} {
    error "abort_eco.tcl: [llength $added] cells added, over the 250 that the ECO may add or move"
}

# LEGAL PLACEMENT
# Every start cell is locked, so only new cells move. Fill is taken out first and placed again
# after routing, because a new cell whose first place lies over a macro or in a filled row can
# otherwise find no free site near it.
remove_fillers

set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

set cells_after [cell_state]
set moved 0
dict for {name entry} $cells_before {
    if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $entry} {
        incr moved
    }
}
puts "ECO: [llength $added] cells added, $moved start cells moved"

# The new nets are timed on placement estimates until the finish extracts them
read_parasitics
report_slack after

if {!$route} {
    write_db $::env(RESULTS_DIR)/abort_placed.odb
    write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/abort_placed.v
    puts "ECO: stopped after placement, abort_placed.odb and abort_placed.v written"
    exit
}

# ROUTING
# Every net on a new cell, and every net that lost a pin, loses its wires and is routed again.
# Clock nets keep theirs, because the tree is frozen; the leaf that takes the abort_clear flops
# gets its new sinks through a tap (below).
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $clock_nets [$net getName]]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[dict exists $clock_nets [$net getName]]} {
        dict unset touched [$net getName]
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"

# PIN ACCESS NEAR THE NEW CELLS
# In runs a01 to a06 the router stopped in its third round with DRT-1231 at
# u_window.cont_depth[5]/SE, a pin on a start net that had kept its wires beside the new cells, and
# found an access point once that cell's nets had lost their wires, at the cost of a second route.
# Every net of a start cell within three rows (0.81 um) of a new or newly used spare cell therefore
# loses its wires before the first route. Cells that merely abut a new cell are not enough, since
# cont_depth[5] lies three rows from the nearest one. Clock nets keep their wires.
set access_reach [expr {round(0.81 * $dbu)}]
set column_width [expr {5 * $dbu}]
set new_cells [concat $added $spares_taken]
set reach_boxes [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    set reach_box [list [expr {[$box xMin] - $access_reach}] [expr {[$box yMin] - $access_reach}] \
        [expr {[$box xMax] + $access_reach}] [expr {[$box yMax] + $access_reach}]]
    for {set column [expr {[lindex $reach_box 0] / $column_width}]} {$column <= [lindex $reach_box 2] / $column_width} {incr column} {
        dict lappend reach_boxes $column $reach_box
    }
}

proc near_new_cell {inst} {
    global reach_boxes column_width
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $column_width}]} {$column <= [$box xMax] / $column_width} {incr column} {
        if {![dict exists $reach_boxes $column]} {
            continue
        }
        foreach reach_box [dict get $reach_boxes $column] {
            lassign $reach_box x_min y_min x_max y_max
            if {[$box xMin] <= $x_max && $x_min <= [$box xMax] && [$box yMin] <= $y_max && $y_min <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set access_cells 0
set access_nets 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $new_cells $inst] >= 0 || ![$inst isPlaced] || [$master isBlock] || [$master isFiller]
            || ![near_new_cell $inst]} {
        continue
    }
    incr access_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]] || [$net getSigType] eq "CLOCK"
                || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr access_nets
    }
}
puts "ECO: $access_cells start cells within [format %.2f [expr {$access_reach / double($dbu)}]] um of a new cell, $access_nets more nets lose their wires"

# CLOCK TAP
# The detailed router routes a net that keeps its wires again only where violations lie, so a new
# pin of it would stay open. The new sinks of the leaf therefore move to a tap net, whose other end
# is a block pin laid exactly over one wire segment of the leaf near them, on M2 to M4
# (flow/abort_hold.py chooses it from the leaf's DEF text). The router joins the sinks to that pin
# while the leaf's own wires are held, and the tap's wires are then given to the leaf, which so
# keeps every shape it had.
set results $::env(RESULTS_DIR)
set lef $::env(TECH_LEF)
set hold_script [file join $flow_dir abort_hold.py]

# HELD NETS
# Every clock net keeps its wires. The global router's incremental end clears the wires of a net
# whose pins changed, the tapped leaf's among them, so the held wires are taken from the DEF
# written before the tap.
set held [open $results/abort_held.txt w]
dict for {name net} $clock_nets {
    if {[$net getWire] eq "NULL"} {
        error "abort_eco.tcl: clock net $name has no wires"
    }
    puts $held $name
}
close $held
puts "ECO: [dict size $clock_nets] clock nets held through the route"
write_def $results/abort_pretap.def
set taps [open $results/abort_taps.txt w]
set tap_sinks {}
foreach iterm [$leaf getITerms] {
    if {[lsearch -exact $anchored [$iterm getInst]] >= 0} {
        lappend tap_sinks $iterm
    }
}
if {[llength $tap_sinks] != 2} {
    error "abort_eco.tcl: [llength $tap_sinks] new sinks on [$leaf getName], not the two abort_clear flops"
}
set sum_x 0
set sum_y 0
foreach iterm $tap_sinks {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
}
lassign [exec python3 $hold_script tap $results/abort_pretap.def $lef [$leaf getName] \
    [expr {$sum_x / 2}] [expr {$sum_y / 2}]] tap_layer x0 y0 x1 y1
set tap_net [odb::dbNet_create $block abort_clock_tap_net]
$tap_net setSigType CLOCK
set tap_pin [odb::dbBTerm_create $tap_net abort_clock_tap]
$tap_pin setIoType INPUT
$tap_pin setSigType CLOCK
set tap_bpin [odb::dbBPin_create $tap_pin]
odb::dbBox_create $tap_bpin [[$db getTech] findLayer $tap_layer] $x0 $y0 $x1 $y1
$tap_bpin setPlacementStatus FIRM
foreach iterm $tap_sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
puts $taps "[$leaf getName] [$tap_net getName] [$tap_pin getName] $tap_layer $x0 $y0 $x1 $y1"
close $taps
puts "ECO: [llength $tap_sinks] new sinks of [$leaf getName] on a tap at $tap_layer ($x0 $y0) ($x1 $y1)"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_abort.rpt

# ROUTE INPUTS
# The detailed route runs in a session of its own (flow/abort_route.tcl) on the DEF and guides
# written here. The ECO's SDC is written now, as the timing of the rest is done.
write_guides $results/abort_unrouted.guide
write_def $results/abort_unrouted.def
write_sdc -no_timestamp $results/6_1_fill.sdc
puts "ECO: abort_unrouted.def written for the route"
