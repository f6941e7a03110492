# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

# AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree marked as built before timing is repaired.
set ::clock_tree_built 1

# PORT REGISTER BALANCE
# The port budgets take the register nearest the mean arrival as their reference when the SDC is
# read, and the SDC cannot be read twice, so the balance comes first.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]

source $::env(CLE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
