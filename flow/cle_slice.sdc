# Times in ps, capacitance in fF. SIGNOFF_MODE picks the mode; the flow times func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "cle_slice.sdc: unknown mode $mode"
}

# A pattern that matches no port stops the run instead of leaving a port unconstrained
proc require_ports {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "cle_slice.sdc: no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# CLOCKS
set core_period [expr {$mode eq "func" ? 1111 : 10000}]
set register_period 10000
create_clock -name clk -period $core_period [require_ports clk]
create_clock -name reg_clk -period $register_period [require_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view at every corner, so its arcs take 10%
set sram [get_lib_cells */fakeram7_256x256]
if {![llength $sram]} {
    error "cle_slice.sdc: fakeram7_256x256 is not loaded"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# MODE
# scan_enable keeps its mode's value for the whole mode, so sign-off holds it constant. The flow
# leaves it free, so that repair buffers its net (OpenROAD skips a net under case analysis) and the
# shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [require_ports scan_enable]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

proc port_budget {edge budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $budget $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

if {$mode eq "func"} {
    set ingest_budget 555
    set result_budget 445
    set register_budget 4000
    set core_budget [expr {0.4 * $core_period}]
} else {
    # scan shift: tester timing at 40% of the 10 ns period on every port
    set ingest_budget 4000
    set result_budget 4000
    set register_budget 4000
    set core_budget 4000
}

# ingest and load
port_budget $core_edge $ingest_budget \
    [require_ports ingest_valid ingest_voxel* ingest_frame_end ingest_reserved load_valid load_addr* load_data*] \
    [require_ports ingest_ready load_ready]

# result
port_budget $core_edge $result_budget \
    [require_ports result_ready] \
    [require_ports result_valid result_last result_data*]

# register port
port_budget $register_edge $register_budget \
    [require_ports reg_req reg_write reg_addr* reg_wdata*] \
    [require_ports reg_ack reg_rdata*]

# scan
port_budget $core_edge [expr {0.4 * $core_period}] \
    [require_ports scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] scan_in\[4\] scan_in\[5\] scan_in\[6\] scan_in\[7\]] \
    [require_ports scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] scan_out\[5\] scan_out\[6\] scan_out\[7\]]
port_budget $register_edge [expr {0.4 * $register_period}] \
    [require_ports scan_in\[8\]] \
    [require_ports scan_out\[8\]]

# Sign-off holds scan_enable constant by case analysis in each mode, so it never times this port,
# and its 40% budget there reaches no path. The flow, which leaves the port free, gives it the whole
# core period without an outside delay: with the tester's 40% it would set the flow's worst paths
# into the clock gates' test pins.
set scan_enable_budget [expr {[info exists ::env(SIGNOFF_MODE)] ? 0.4 * $core_period : 0}]
port_budget $core_edge $scan_enable_budget [require_ports scan_enable] {}

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and reach only the reset synchronizers,
# so each is bounded to one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [require_ports rst_n reg_rst_n]
set_false_path -hold -from [require_ports rst_n reg_rst_n]

# CROSSINGS
# The register bridge passes request and acknowledge through two-flop synchronizers and
# samples address, write data and read data only while they are held, so each crossing is
# bounded to one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
