# Utilization and threshold mix

source flow/load.tcl
source flow/$level/route.tcl
set database $::env(DATABASE)
set utilization_limit $::env(UTILIZATION_LIMIT)
set slvt_limit $::env(SLVT_LIMIT)
read_physical_views
read_db $database
puts "cell_mix: $database"

# Count cells by flavour, leaving out fill
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set slvt 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $fill_cells} {
        incr fill
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock] || $name eq $tap_cell} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL cell_mix: no standard cells in $database"
    exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set utilization [expr {100.0 * $area / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE utilization_pct %.1f (cells, taps and RAMs over %.0f um2, %d fill cells left out)" $utilization $core_area $fill]
puts [format "FIGURE placed_area_um2 %.1f (cells, taps and RAMs)" $area]
puts [format "FIGURE slvt_share_pct %.1f (%d of %d cells)" $share $slvt $cells]

set failed 0
if {$utilization > $utilization_limit} {
    puts [format "FAIL utilization: %.1f%%, limit %.1f%%" $utilization $utilization_limit]
    incr failed
}
if {$share > $slvt_limit} {
    puts [format "FAIL slvt: %.1f%% of the cells, limit %.1f%%" $share $slvt_limit]
    incr failed
}
if {$failed} {
    exit 1
}
puts "cell_mix: PASS"
