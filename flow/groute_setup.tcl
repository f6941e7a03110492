# CLOCK NET RULES
# The router drops a clock net's double-spacing rule only one net per restart when it cannot
# remove the overflow, which stalled global routing for over an hour. The rules are dropped here
# on every clock net before routing starts.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Non-default rules dropped on $cleared clock nets"
