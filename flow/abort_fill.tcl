# FILL OF THE ABORT ECO
# Reads the routed design that flow/abort_hold.py spliced (abort_spliced.def), with the held clock
# nets' own wires, checks antennas, places fill and writes 6_1_fill.odb of the abort variant and
# its netlist. The SDC (6_1_fill.sdc) was written by the ECO. The supply rules are those of
# flow/power_grid.tcl, since a DEF carries none.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/abort_spliced.def
read_sdc $results/6_1_fill.sdc

check_antennas -report_file $::env(REPORTS_DIR)/abort_antennas.log
filler_placement -prefix ABORT_FILLER_ $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $results/6_1_fill.odb
write_verilog -remove_cells [find_physical_only_masters] $results/abort_eco.v
