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

# LAYER RESERVES
# Every horizontal wire between the west and east halves crosses the scatter column, where runs r04 and r05
# overflowed on M2, M4 and M6 while the vertical layers were far from full. The upper layers carry
# no pins, so they keep a smaller reserve for the detailed router than the platform's 25%.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
