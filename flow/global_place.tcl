# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

set flow_dir [file dirname [info script]]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]
global_connect
estimate_parasitics -placement
