# An upright sram nearly fills the core height that 53% at 4:1 gives. Where initialize_floorplan would
# make too few rows for it and one M4 pitch, the core gets the first row count that holds it and a width
# that keeps the utilization.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set sram [$db findMaster fakeram_256x128]
set needed [expr {([$sram getHeight] + [[[$db getTech] findLayer M4] getPitch]) / double($dbu)}]

# initialize_floorplan puts the core at the margin, then moves its lower edge up to the row grid
set x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set top [expr {$::env(CORE_MARGIN) + sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set rows [expr {int(($top - $y) / $row_height)}]
if {$rows * $row_height < $needed} {
    set short $rows
    set rows [expr {int(ceil($needed / $row_height))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int($core_area / $height / $site_width)}]
    set width [expr {$sites * $site_width}]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $x + $width}] [expr {2 * $y + $height}]]
    unset ::env(CORE_UTILIZATION)
    utl::warn FLW 913 [format "outline: %d rows are too low for an upright sram, core raised to %d rows, %.3f x %.3f um (%.3f:1)" \
        $short $rows $width $height [expr {$width / $height}]]
}
