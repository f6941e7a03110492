# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] floorplan.tcl]

# Pins sit on M4 tracks on the two short edges. The long edges face the neighbouring slices.
set track_offset 0.012
set track_pitch 0.048

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spread the groups evenly over the edge, south to north, with an empty slot between groups
proc place_edge {x groups} {
    global core_ly core_uy track_offset track_pitch
    set slots 0
    foreach group $groups {
        incr slots [expr {[llength $group] + 1}]
    }
    set pitch [expr {($core_uy - $core_ly - 4.0) / $slots}]
    set y [expr {$core_ly + 2.0 + $pitch}]
    foreach group $groups {
        foreach name $group {
            set track [expr {round(($y - $track_offset) / $track_pitch)}]
            place_pin -pin_name $name -layer M4 -location [list $x [expr {$track_offset + $track * $track_pitch}]] \
                -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
        set y [expr {$y + $pitch}]
    }
}

# WEST EDGE
set register [concat reg_clk reg_rst_n reg_req reg_ack reg_write [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32]]
set scan [list scan_enable]
for {set chain 0} {$chain < 9} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_clock [list rst_n clk]
set ingest [concat ingest_valid ingest_ready ingest_frame_end ingest_reserved [bus ingest_voxel 40]]
set load [concat load_valid load_ready [bus load_addr 13] [bus load_data 64]]
place_edge $die_lx [list $register $scan $core_clock $ingest $load]

# EAST EDGE
# Result bit k comes from scatter slice k % 64, and the slices are stacked south to north,
# so the pins go in slice order and the bus leaves the crossbar without crossing itself.
set slices {}
for {set slice 0} {$slice < 64} {incr slice} {
    for {set beat_lane 0} {$beat_lane < 4} {incr beat_lane} {
        lappend slices "result_data\[[expr {$slice + 64 * $beat_lane}]\]"
    }
}
place_edge $die_ux [list $slices [list result_valid result_last result_ready]]

# Every port is placed and FIRM here, so that the io placer of the place stage leaves them
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
