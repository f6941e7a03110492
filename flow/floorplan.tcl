# Zones along the strip, west to east: west logic, bank pairs A and B, scatter, bank pairs C and D, east.
# Sourced by the pin, macro, spare and check scripts, which all read the same numbers from here.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# SRAM AND PAIR SIZES
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set site_width 0.054
set column_width 15.12                 ;# shared logic column between the pin faces of a pair
set pair_width [expr {2 * $sram_width + $column_width}]

# ZONES
set west_width 45.36
set east_width 54.00
set west_ux [expr {$core_lx + $west_width}]
set pair_ab_lx $west_ux
set pair_ab_ux [expr {$pair_ab_lx + 2 * $pair_width}]
set east_lx [expr {$core_ux - $east_width}]
set pair_cd_ux $east_lx
set pair_cd_lx [expr {$pair_cd_ux - 2 * $pair_width}]
set scatter_lx $pair_ab_ux
set scatter_ux $pair_cd_lx
set channel_ly [expr {$core_ly + $sram_height}]

# Bank b sits at pair b/2; the even bank of a pair is mirrored (MY) so its pins face east into
# the column, and the odd bank stays R0 with its pins facing west into the same column.
proc bank_pair_lx {pair} {
    global pair_ab_lx pair_cd_lx pair_width
    if {$pair < 2} {
        return [expr {$pair_ab_lx + $pair * $pair_width}]
    }
    return [expr {$pair_cd_lx + ($pair - 2) * $pair_width}]
}

proc bank_origin {bank} {
    global sram_width column_width core_ly
    set lx [bank_pair_lx [expr {$bank / 2}]]
    if {$bank % 2} {
        set lx [expr {$lx + $sram_width + $column_width}]
    }
    return [list $lx $core_ly]
}

proc bank_orientation {bank} {
    return [expr {$bank % 2 ? "R0" : "MY"}]
}

proc bank_column {bank} {
    global sram_width column_width
    set lx [expr {[bank_pair_lx [expr {$bank / 2}]] + $sram_width}]
    return [list $lx [expr {$lx + $column_width}]]
}
