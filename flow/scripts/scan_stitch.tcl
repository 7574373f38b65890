# eight chains stitched by placement: 0 to 6 on core_clk flops, 7 on apb_clk flops; then each output
# port's buffer at its pin
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock net, through clock gates and buffers
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# the flop or port behind a data net, through buffers and inverters
proc data_source {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# flops by clock
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        dict lappend domains $clock $inst
        dict set clock_of $inst $clock
    }
}
if {[lsort [dict keys $domains]] ne {apb_clk core_clk}} {
    utl::error FLW 920 "scan stitch: flops on clocks [dict keys $domains], expected core_clk and apb_clk"
}

# A first synchronizer stage samples a flop of the other clock or a reset pin, and must not end a chain.
set first_stages {}
dict for {inst clock} $clock_of {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in {core_rst_n apb_rst_n}
            || $kind eq "flop" && [dict get $clock_of $source] ne $clock} {
        dict set first_stages $inst 1
    }
}
utl::info FLW 921 "scan stitch: [dict size $first_stages] first synchronizer stages kept off chain ends"

# Each chain takes a horizontal band of its domain's flops, out east along the band's upper half
# and back west along the lower half, so that it starts and ends near the west edge. Within each half
# the flops of one clock gate follow each other, because neighbours on different gated branches of the
# tree differ in clock arrival and each such pair needs hold buffers on its scan path.
proc order_half {placed direction} {
    set groups {}
    foreach entry $placed {
        lassign $entry inst x y
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $entry
    }
    set centres {}
    dict for {clock members} $groups {
        set total 0
        foreach entry $members {
            incr total [lindex $entry 1]
        }
        lappend centres [list $clock [expr {$total / [llength $members]}]]
    }
    set order {}
    foreach centre [lsort -integer $direction -index 1 $centres] {
        foreach entry [lsort -integer $direction -index 1 [dict get $groups [lindex $centre 0]]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

proc order_band {flops} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [order_half [lrange $placed 0 [expr {$half - 1}]] -decreasing]
    set upper [order_half [lrange $placed $half end] -increasing]
    return [concat $upper $lower]
}

set chains {}
set core_flops {}
foreach inst [dict get $domains core_clk] {
    lassign [$inst getLocation] x y
    lappend core_flops [list $inst $y]
}
set core_flops [lsort -integer -decreasing -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set band {}
    foreach entry [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]] {
        lappend band [lindex $entry 0]
    }
    lappend chains [order_band $band]
}
lappend chains [order_band [dict get $domains apb_clk]]

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    # past an input port buffer, if there is one
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]

    # the last flop that is not a first stage ends the chain
    set last [expr {[llength $flops] - 1}]
    while {[dict exists $first_stages [lindex $flops $last]]} {
        incr last -1
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    # scan_in to the first flop, then each QN to the next SI
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the last QN replaces the tie-low that the RTL puts on scan_out
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tie [[driver_of $net] getInst]
    if {[string match BUF* [[$tie getMaster] getName]]} {
        set net [[$tie findITerm A] getNet]
        set tie [[driver_of $net] getInst]
    }
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        utl::error FLW 922 "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    foreach load [$net getITerms] {
        if {[$load getInst] ne $tie} {
            $load disconnect
            $load connect $previous
        }
    }
    odb::dbInst_destroy $tie

    # a buffer of its own drives the port, since the last QN also feeds logic
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] eq $net} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
    } else {
        odb::dbNet_destroy $net
    }
    utl::info FLW 923 "scan stitch: chain $chain holds [llength $flops] flops on [dict get $clock_of [lindex $flops 0]]"
}

# Each output port's buffer stands at its pin, on the point of the core edge nearest it, so that the port
# net is a few um long: the hand-off Liberty views time an output whose port net is long earlier than the
# block's own timing does. The detailed placer legalizes the buffer there.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$port getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
        utl::error FLW 924 "port buffers: [$port getName] is not driven by a cell of its own"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    # a constant output has no arc to time
    if {[string match TIE* [$master getName]]} {
        continue
    }
    if {![string match BUF* [$master getName]]} {
        utl::error FLW 925 "port buffers: [$port getName] is driven by [$buffer getName], not a buffer"
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$buffer getLocation] old_x old_y
    $buffer setLocation $x $y
    incr moved
    utl::info FLW 926 [format "port buffers: %s for %s moved %.1f um to (%.1f, %.1f)" [$buffer getName] \
        [$port getName] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 927 "port buffers: $moved output buffers at their pins"
