# abstract read back in OpenROAD and held to the die and the ports of the netlist
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set unit [[$db getTech] getDbUnitsPerMicron]
set failures {}

set master [$db findMaster smr]
if {$master eq "NULL"} { error "smr.lef holds no macro smr" }
if {[$master getType] ne "BLOCK"} { lappend failures "class [$master getType], not BLOCK" }
set width [expr {double([$master getWidth]) / $unit}]
set height [expr {double([$master getHeight]) / $unit}]

# die of the final database
set in [open $::env(RESULTS)/6_final.def]
while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_unit]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $in
set die_width [expr {double($x1 - $x0) / $def_unit}]
set die_height [expr {double($y1 - $y0) / $def_unit}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    lappend failures "size $width x $height um, die $die_width x $die_height um"
}
puts [format "size %.3f x %.3f um (die %.3f x %.3f um)" $width $height $die_width $die_height]

# ports of the hand-off netlist
set in [open $::env(HANDOFF)/smr.v]
set ports {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} continue
    if {$high eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
}
close $in
if {![dict size $ports]} { error "no port read from smr.v" }

# pins
set groups {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $boxes]} {
        lappend failures "$name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        if {$layers ne "M9"} { lappend failures "$name on [join $layers], not M9" }
        set widths [lsort -real -unique [lmap box $boxes { format %.3f [expr {[lindex $box 2] - [lindex $box 0]}] }]]
        set lefts [lsort -real [lmap box $boxes { lindex $box 0 }]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        puts [format "%s %s: %d straps on %s, %s um wide, x %.3f to %.3f um, y %.3f to %.3f um" $name $type \
            [llength $boxes] [join $layers] [join $widths] [lindex $lefts 0] [lindex $lefts end] $bottom $top]
        lappend supplies $type
        continue
    }
    if {![dict exists $ports $name]} {
        lappend failures "$name is not a port of the netlist"
        continue
    }
    if {[$mterm getIoType] ne [string toupper [dict get $ports $name]]} {
        lappend failures "$name is [$mterm getIoType] in the LEF, [dict get $ports $name] in the netlist"
    }
    foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend failures "$name on $layer" }
    }
    lassign [lindex $boxes 0] left bottom right top
    if {$top >= $height - 0.001} {
        set side north
        set place [expr {($left + $right) / 2}]
    } elseif {$bottom <= 0.001} {
        set side south
        set place [expr {($left + $right) / 2}]
    } elseif {$left <= 0.001} {
        set side west
        set place [expr {($bottom + $top) / 2}]
    } elseif {$right >= $width - 0.001} {
        set side east
        set place [expr {($bottom + $top) / 2}]
    } else {
        lappend failures "$name lies off the edge at $left $bottom"
        continue
    }
    set group [regsub {\[\d+\]$} $name {}]
    set key [list $group $side [join $layers]]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $place)}] [expr {max($high, $place)}]]
    } else {
        dict set groups $key [list 1 $place $place]
    }
    dict unset ports $name
}
foreach name [dict keys $ports] { lappend failures "port $name has no pin" }
if {[lsort $supplies] ne {GROUND POWER}} { lappend failures "supply pins [join $supplies], not one power and one ground" }

puts [format "%-14s %-6s %-6s %5s  %s" pins side layer count "place along the edge (um)"]
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign [dict get $groups $key] count low high
    puts [format "%-14s %-6s %-6s %5d  %.3f to %.3f" {*}$key $count $low $high]
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "obstructions on [join $obstructed]"

if {[llength $failures]} {
    puts [join $failures \n]
    puts "lef: FAIL, [llength $failures] fault[expr {[llength $failures] > 1 ? "s" : ""}]"
    exit 1
}
puts "lef: PASS, [llength [$master getMTerms]] pins"
