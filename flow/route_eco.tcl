# DETAILED ROUTE WITH ACCESS RETRIES
# The router can stop with DRT-1231 on a pin that lost its access point, on a net that the ECO did
# not touch. That cell's nets then lose their wires too and the route starts again, five times at
# most; any other error stops the stage. The error itself carries only its code, so the pin is read
# from the router's output, which each attempt keeps in a report of its own (LOG_STEM_N.log).
#
# A retry runs in the same router session, which keeps the markers of the attempt that stopped:
# they stay in the count and in the last marker report although the wires under them are gone
# (run a06: 168 such markers, none in the database). The number of attempts is returned.
#
# With keep_clock set (the abort ECO, under which the clock tree is frozen), a clock net keeps its
# wires: a net of signal type CLOCK, or one on a clock pin of the cell, is never cleared, and a
# failing pin on such a net stops the stage with an error instead of a retry.
proc is_clock_net {net iterm} {
    return [expr {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc route_with_access_retries {caller drc_report log_stem {keep_clock 0}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set route_log ${log_stem}_$attempt.log
        if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
                -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]} message]} {
            return $attempt
        }
        set output [open $route_log]
        set text [read $output]
        close $output
        if {$attempt >= 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} "$message\n$text" -> name pin]} {
            error "$caller: detailed route failed: $message"
        }
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            error "$caller: detailed route failed on a pin of $name, which is not in the design: $message"
        }
        set failing [$inst findITerm $pin]
        if {$keep_clock && $failing ne "NULL" && [$failing getNet] ne "NULL" && [is_clock_net [$failing getNet] $failing]} {
            error "$caller: detailed route failed on $name/$pin, which is on the frozen clock net\
                [[$failing getNet] getName]: $message"
        }
        set cleared 0
        set kept 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            if {$keep_clock && [is_clock_net $net $iterm]} {
                incr kept
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "ECO: DRT-1231 on $name, $cleared of its nets lose their wires ($kept clock nets keep theirs),\
            route attempt [expr {$attempt + 1}]"
    }
}

# The detailed router takes a net without wires from its guides
proc require_guides {caller} {
    set unrouted 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr unrouted
        if {![llength [$net getGuides]]} {
            puts "ECO: net [$net getName] has neither wires nor guides"
            incr unguided
        }
    }
    puts "ECO: $unrouted nets without wires go to the detailed router"
    if {$unguided} {
        error "$caller: $unguided nets have neither wires nor guides"
    }
}
