# Global route stage: writes 5_1_grt.odb and its SDC from the tree's database. Run by make grt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] groute_setup.tcl]

# PIN ACCESS AND ROUTE
# The remaining overflow is left to the detailed router. The stock stage's incremental reroute,
# which runs even with its repair skipped, stops on any overflow, so this stage replaces it.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 10 -allow_congestion -verbose

# TIMING AT GLOBAL ROUTE
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
puts "hold endpoints failing: [sta::endpoint_violation_count min]"

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
