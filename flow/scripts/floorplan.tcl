# Upright srams in facing pairs, each pair around a logic channel. Turned srams left their M4 pins
# without an access point for the router (DRT-0073), so the pin edges stay vertical.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set length [expr {[$core dx] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp {u_sram_([sd][0-9])[./]} [$inst getName] -> key]} {
        dict set srams $key $inst
    }
}
if {[lsort [dict keys $srams]] ne {d0 d1 s0 s1 s2 s3 s4}} {
    utl::error FLW 910 "floorplan: expected srams s0 to s4, d0 and d1, found [dict keys $srams]"
}

# at the foot of the core, raised until the pins sit on M4 tracks
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_origin [lindex [$tracks getGridY] 0]
set track_step [expr {[lindex [$tracks getGridY] 1] - $track_origin}]
set master [[dict get $srams s0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
if {[$master getHeight] + $track_step > [$core dy]} {
    utl::error FLW 912 [format "floorplan: the core is %.2f um high, too low for an upright sram" [expr {[$core dy] / double($dbu)}]]
}
proc place_sram {key x orientation} {
    upvar srams srams core core dbu dbu track_origin track_origin track_step track_step
    set inst [dict get $srams $key]
    set x [expr {round($x * $dbu)}]
    $inst setOrient $orientation
    $inst setLocation $x [$core yMin]
    set pin [[$inst findITerm clk] getBBox]
    set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step}]
    $inst setLocation $x [expr {[$core yMin] + ($track_step - $offset) % $track_step}]
    $inst setPlacementStatus FIRM
}

# Sample pairs lie west of the centre and the decision pair east of it, with S4 alone facing west.
# The gap between S3 and D0 is left for the port registers under the fe and ldpc pins.
set channel 20.0
foreach {first second centre} {s0 s1 0.14 s2 s3 0.36 d0 d1 0.62} {
    set middle [expr {$left + $centre * $length}]
    place_sram $first [expr {$middle - $channel / 2 - $width}] MY
    place_sram $second [expr {$middle + $channel / 2}] R0
}
place_sram s4 [expr {$left + 0.84 * $length}] R0
utl::info FLW 911 [format "floorplan: upright sram pairs, core %.3f x %.3f um" $length [expr {[$core dy] / double($dbu)}]]
