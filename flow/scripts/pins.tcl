# The fe pins go on the north edge over the capture registers and the ldpc pins on the south edge over
# the link registers, both in the logic gap between S3 and D0 and clear of the sram halos. Left to the
# pin placer they were packed on adjacent tracks, partly over D0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round(2.0 * $dbu)}]

set east_of ""
set west_of ""
foreach inst [$block getInsts] {
    if {[string match u_sram_s3.* [$inst getName]]} {
        set east_of [expr {[[$inst getBBox] xMax] + $halo}]
    }
    if {[string match u_sram_d0.* [$inst getName]]} {
        set west_of [expr {[[$inst getBBox] xMin] - $halo}]
    }
}
if {$east_of eq "" || $west_of eq ""} {
    utl::error FLW 930 "pins: srams s3 and d0 not found"
}

# one pin every 16 M5 tracks, centred in the gap
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [lindex [$tracks getGridX] 0]
set track_step [expr {[lindex [$tracks getGridX] 1] - $track_origin}]
set pitch [expr {16 * $track_step}]

proc pin_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

foreach {pattern y} [list fe_* [$die yMax] ldpc_* [$die yMin]] {
    set names [pin_names $pattern]
    set span [expr {([llength $names] - 1) * $pitch}]
    if {$span > $west_of - $east_of} {
        utl::error FLW 931 "pins: [llength $names] $pattern pins do not fit between s3 and d0"
    }
    set first [expr {($east_of + $west_of - $span) / 2}]
    set first [expr {$track_origin + (($first - $track_origin) / $track_step) * $track_step}]
    set x $first
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -force_to_die_boundary
        incr x $pitch
    }
    utl::info FLW 932 [format "pins: %d %s pins from x = %.3f to %.3f um" [llength $names] $pattern \
        [expr {$first / double($dbu)}] [expr {($x - $pitch) / double($dbu)}]]
}
