# PLACED_ODB and FLOW_CONFIG name the inputs, and SYNTH_ODB defaults to the 1_synth.odb beside PLACED_ODB.
set failures 0
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# scan inputs and scan outputs fed by a net, through buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

proc clock_gated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# sequential cells at the far end of a port's logic cone, forward from an input or back from an output
proc port_cone {net direction {visited {}}} {
    set found {}
    set next {}
    foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(SDF|ICG|TIE)} $master]} {
            lappend found $inst
            continue
        }
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}
                    && ($direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal])
                    && ![dict exists $visited $other]} {
                dict set visited $other 1
                lappend next $other
            }
        }
    }
    foreach other $next {
        lappend found {*}[port_cone $other $direction $visited]
    }
    return [lsort -unique $found]
}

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

proc data_source {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        if {![is_buffer $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# flow settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
# the outline frozen at RTL freeze
set frozen_die {0 0 343.172 88.793}
set frozen_core {2.052 2.160 341.172 86.670}
foreach {name value} [list MAX_ROUTING_LAYER M7 DIE_AREA $frozen_die CORE_AREA $frozen_core] {
    expect {[dict exists $settings $name] && [dict get $settings $name] eq $value} \
        "flow setting $name is $value ([expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}])"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# outline and utilization
proc same_box {box frozen} {
    foreach value $box expected $frozen {
        if {abs($value - $expected) > 0.0005} {
            return 0
        }
    }
    return 1
}
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
expect {[same_box $die_box $frozen_die]} "die at the frozen outline ($die_box)"
expect {[same_box $core_box $frozen_core]} "core at the frozen outline ($core_box)"
expect {[um [$die dx]] * [um [$die dy]] <= 30472} [format "die area %.1f um2" [expr {[um [$die dx]] * [um [$die dy]]}]]
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [lindex [$row getOrigin] 1] 1
}
expect {[dict size $row_heights] == 313} [format "core %.3f x %.3f um in %d rows" $core_width $core_height [dict size $row_heights]]
set synthesized [odb::dbDatabase_create]
if {[info exists ::env(SYNTH_ODB)]} {
    odb::read_db $synthesized $::env(SYNTH_ODB)
} else {
    odb::read_db $synthesized [file join [file dirname $::env(PLACED_ODB)] 1_synth.odb]
}
set area 0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
expect {$area / $core_area <= 0.535} \
    [format "starting utilization %.1f%% (%.0f um2 synthesized over %.0f um2 of core)" [expr {100 * $area / $core_area}] $area $core_area]
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "note: placed utilization %.1f%%" [expr {100 * $placed / $core_area}]]

# srams: upright, pin edges facing a channel, on the grid
set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp {u_sram_([sd][0-9])[./]} [$inst getName] -> key]} {
        dict set srams $key $inst
    }
}
expect {[lsort [dict keys $srams]] eq {d0 d1 s0 s1 s2 s3 s4}} "seven srams s0 to s4, d0, d1"
set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {key inst} $srams {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    lassign [$inst getLocation] x y
    expect {[$inst getPlacementStatus] eq "FIRM" && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
            && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$key fixed inside the core"
    expect {$x % $grid == 0 && $y % $grid == 0} "$key on the manufacturing grid"
    if {$key in {s0 s2 d0}} {
        expect {[$inst getOrient] eq "MY" && [$pin xMax] == [$box xMax]} "$key upright, pins facing east ([$inst getOrient])"
    } else {
        expect {[$inst getOrient] eq "R0" && [$pin xMin] == [$box xMin]} "$key upright, pins facing west ([$inst getOrient])"
    }
}
foreach {first second} {s0 s1 s2 s3 d0 d1} {
    set channel [um [expr {[[[dict get $srams $second] getBBox] xMin] - [[[dict get $srams $first] getBBox] xMax]}]]
    expect {$channel >= 10} [format "%s and %s face each other across a %.2f um channel" $first $second $channel]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
expect {[[[dict get $srams s3] getBBox] xMax] < $middle && [[[dict get $srams d0] getBBox] xMin] > $middle} \
    "samples west and decisions east of the centre"

# keep-outs: no overlap, a blockage over any gap too narrow for logic, no cell in a halo
set halo 2.0
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {first_key first} $srams {
    dict for {second_key second} $srams {
        if {[string compare $first_key $second_key] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        expect {![overlaps $a $b]} "$first_key and $second_key do not overlap"
        set x_gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set y_gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$y_gap < 0 && $x_gap < 10 * $dbu} {
            set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
        } elseif {$x_gap < 0 && $y_gap < 10 * $dbu} {
            set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
        } else {
            continue
        }
        lassign $gap x1 y1 x2 y2
        set covered 0
        foreach box $blockages {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
                set covered 1
            }
        }
        expect {$covered} [format "%s and %s %.2f um apart with a placement blockage between" \
            $first_key $second_key [um [expr {max($x_gap, $y_gap)}]]]
    }
}

set keep_outs {}
dict for {key inst} $srams {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    lappend keep_outs [list $key [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach box $blockages {
    lappend keep_outs [list blockage {*}$box]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend intruders "[$inst getName] in $name"
        }
    }
}
expect {[llength $intruders] == 0} "no standard cell within $halo um of an sram or on a blockage [lrange $intruders 0 4]"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect {$unplaced == 0} "every instance placed ($unplaced not)"

# supplies: every supply pin on its net, and each net in one piece
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
expect {[llength $floating] == 0} "every supply pin on a supply net ([llength $floating] not) [lrange $floating 0 4]"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} connected]
    expect {!$failed && $connected == 1} "$net grid in one piece"
}

# pins by edge; fe and ldpc pins in the gap between s3 and d0, clear of every sram and its halo
set gap_west [expr {[[[dict get $srams s3] getBBox] xMax] + round($halo * $dbu)}]
set gap_east [expr {[[[dict get $srams d0] getBBox] xMin] - round($halo * $dbu)}]
proc over_sram {box} {
    upvar srams srams halo halo dbu dbu
    set margin [expr {round($halo * $dbu)}]
    dict for {key inst} $srams {
        set sram [$inst getBBox]
        if {[$box xMax] > [$sram xMin] - $margin && [$box xMin] < [$sram xMax] + $margin} {
            return 1
        }
    }
    return 0
}
set over {}
set spread {fe_ {} ldpc_ {}}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        expect {[dict keys $layers] eq "M9"} "$name pins on M9 ([dict keys $layers])"
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[regexp {^(fe_|ldpc_)} $name -> group]} {
        set side [expr {$group eq "fe_" ? "north" : "south"}]
        set edge [expr {$group eq "fe_" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        set ok [expr {$edge && [$box xMin] >= $gap_west && [$box xMax] <= $gap_east}]
        if {[over_sram $box]} {
            lappend over $name
        }
        dict lappend spread $group [$box xCenter]
    } elseif {$name eq "core_clk"} {
        set side "west at mid height"
        set ok [expr {[$box xMin] == [$die xMin] && abs(([$box yMin] + [$box yMax]) / 2 - $middle) <= $dbu}]
    } else {
        set side west
        set ok [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$ok} {
        dict lappend misplaced $side $name
    }
    if {[scan $layer M%d level] != 1 || $level > 7} {
        dict lappend high_pins $layer $name
    }
}
foreach side {north south west "west at mid height"} {
    set missed [expr {[dict exists $misplaced $side] ? [dict get $misplaced $side] : {}}]
    expect {[llength $missed] == 0} "pins on the $side edge $missed"
}
expect {[dict size $high_pins] == 0} "signal pins on M1 to M7 $high_pins"
expect {[llength $over] == 0} "fe and ldpc pins off the srams and their halos [lrange $over 0 4]"
dict for {group centres} $spread {
    set centres [lsort -integer $centres]
    set closest [[$block getDieArea] dx]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        set closest [expr {min($closest, $b - $a)}]
    }
    expect {$closest >= round(0.768 * $dbu)} [format "%s pins spread, at least %.3f um apart" $group [um $closest]]
}

# port registers are free-running flops, and no port reaches a clock gate
set gated {}
set port_flops {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(fe_|ldpc_|apb_p|apb_irq)} $name]} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    foreach inst [port_cone [$bterm getNet] $direction] {
        set master [[$inst getMaster] getName]
        dict set port_flops $inst 1
        if {[string match ICG* $master] || [string match SDF* $master] && [clock_gated [[$inst findITerm CLK] getNet]]} {
            lappend gated "$name at [$inst getName]"
        }
    }
}
expect {[dict size $port_flops] > 0 && [llength $gated] == 0} \
    "fe, ldpc and apb ports meet free-running flops only ([dict size $port_flops] cells) [lrange $gated 0 4]"

# scan chains
set flops {}
set clock_of {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDFH* $master]} {
        dict set flops $inst 0
        dict set clock_of $inst [clock_source [[$inst findITerm CLK] getNet]]
    }
}
expect {[llength $plain] == 0} "every flop is a scan flop [lrange $plain 0 4]"
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "a fork or open after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ($loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict get $flops $load]} {
            set end "a loop at [$load getName]"
            break
        }
        dict set flops $load 1
        dict set clocks [dict get $clock_of $load] 1
        incr length
        set last $load
        set net [[$load findITerm QN] getNet]
    }
    incr on_chains $length
    expect {$end eq "scan_out\[$chain\]" && $length > 0} "chain $chain runs from scan_in\[$chain\] to $end through $length flops"
    expect {[dict keys $clocks] eq $expected} "chain $chain clocked by $expected alone ([dict keys $clocks])"
    if {$last ne ""} {
        lassign [data_source [[$last findITerm D] getNet]] kind source
        set first_stage [expr {$kind eq "port" && $source in {core_rst_n apb_rst_n}
            || $kind eq "flop" && [dict get $clock_of $source] ne [dict get $clock_of $last]}]
        expect {!$first_stage} "chain $chain does not end on a first synchronizer stage ([$last getName])"
    }
}
expect {$on_chains == [dict size $flops]} "every scan flop on a chain ($on_chains of [dict size $flops])"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED, $failures misses" : "FLOORPLAN CHECK PASSED"}]"
exit [expr {$failures > 0}]
