foreach name {VIEWS_DB VIEWS_SDC VIEWS_STEP VIEWS_CORNER VIEWS_LIBERTY VIEWS_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views.tcl: $name is not set"
    }
}
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set spef $out/cle_slice_$corner.spef
if {$step ni {timing abstract}} {
    error "views.tcl: unknown step $step"
}

# DESIGN AND ONE CORNER
# Every session loads one corner only. With two loaded, the fast model takes the slow
# clock-to-output.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# PARASITICS
# The views are made from the final routed database. A database without wires (a trial on the
# clock-tree result) is timed on placement estimates and gets no SPEF.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
proc load_parasitics {} {
    global routed spef
    if {$routed} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

if {!$routed} {
    puts "views.tcl: [file tail $::env(VIEWS_DB)] is not routed, parasitics are estimated"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
} elseif {$step eq "timing"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
}

# The SDC picks its reference register for the port budgets on these parasitics. They are
# loaded again after it, because a load set after the SPEF is timed wrongly until then.
load_parasitics

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {$step eq "timing"} {
    # write_timing_model counts a port's driving cell into every arc, and the top adds its own
    # driver, so the SDC is read with set_driving_cell skipped. There is no command that removes it.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    source $::env(VIEWS_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
} else {
    source $::env(VIEWS_SDC)
}
set_propagated_clock [all_clocks]
load_parasitics

# VIEWS
if {$step eq "timing"} {
    write_timing_model -library_name cle_slice_$corner -cell_name cle_slice $out/cle_slice_$corner.lib
} else {
    write_sdc -no_timestamp $out/cle_slice.sdc
    write_abstract_lef -bloat_occupied_layers $out/cle_slice.lef
}
