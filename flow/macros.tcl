# ORFS sources hooks inside a procedure; run at global level so that procedures see the variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] floorplan.tcl]

# BANKS
# Each SRAM is found by its master and numbered from its generate index.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macros.tcl: SRAM [$inst getName] belongs to no bank"
    }
    lassign [bank_origin $bank] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [bank_orientation $bank]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    error "macros.tcl: found $placed SRAMs, expected 8"
}

# LEGALITY
# Each SRAM must lie inside the core, on the manufacturing grid, and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros.tcl: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros.tcl: [$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            error "macros.tcl: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
