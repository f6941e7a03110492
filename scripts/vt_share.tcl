set limit_pct 28.0
set database ""
if {[info exists ::env(MEASURE_DB)]} {
    set database $::env(MEASURE_DB)
}
if {$database eq "" || ![file exists $database]} {
    puts "FAIL  vt_share: no database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# COUNT BY THRESHOLD
# Taps, end caps, fill and decap are left out and the SRAMs are no standard cells, so the count is
# on the same basis as sign-off's placed cells.
array set count {SL 0 L 0 R 0 other 0}
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        incr count(other)
    }
}

puts "vt_share: [file tail $database]"
if {!$cells} {
    puts "FAIL  vt_share: no placed standard cell in $database ($unplaced unplaced)"
    exit 1
}
foreach {flavour label} {SL "SLVT (_SL)" L "LVT (_L)" R "RVT (_R)" other "other"} {
    puts [format "  %-12s %7d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "  %-12s %7d  placed standard cells; taps, end caps, fill, decap and SRAMs left out" total $cells]
if {$unplaced} {
    puts "  $unplaced standard cells are not placed and are not counted"
}

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit_pct} {
    puts [format "FAIL  vt_share: SLVT is %.1f%% of %d cells (limit %.0f%%)" $share $cells $limit_pct]
    exit 1
}
puts [format "PASS  vt_share: SLVT is %.1f%% of %d cells (limit %.0f%%)" $share $cells $limit_pct]
