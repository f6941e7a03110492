# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

# AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree marked as built before timing is repaired.
set ::clock_tree_built 1
source $::env(CLE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
