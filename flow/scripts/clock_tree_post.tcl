global sram_clock_pins sram_gates clock_taps clock_channels clock_top_nets
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_arrivals.tcl]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(SMR_SDC)
estimate_parasitics -placement

# The builder stops splitting a clock net at 15 sinks whatever their spread, so a small gated group, a
# leaf of the sparse ungated registers or a register hung on an upper level can lie 100 um from its
# driver, which extraction put at up to 227 ps of slew where estimates read 68. Where a leaf spans over
# 40 um, or one of its registers lies over 20 um from the driver, the registers are split into groups
# within 20 x 20 um. A leaf buffer gets a copy of itself on its own input net for each group, so that
# no level is added after the tree was balanced, and keeps the group nearest to it. Registers on a
# clock gate output, or hung on a tree buffer that also drives tree buffers and so a level above the
# leaves, get a new buffer for each group instead. Tree buffers and dummy loads stay on the driver.
proc leaf_groups {sinks} {
    set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    set remaining [lsort -integer -index 1 $sinks]
    while {[llength $remaining] > 0} {
        lassign [lindex $remaining 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach sink $remaining {
            lassign $sink iterm x y
            if {$x - $seed_x <= $reach && abs($y - $seed_y) <= $reach / 2} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set remaining $rest
    }
    return $groups
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        lassign $sink iterm x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# centre the cell on a point in database units
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set split 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name]} {
        set output [$inst findITerm Y]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
    } else {
        continue
    }
    set net [$output getNet]
    set sinks {}
    set held 0
    lassign [$output getAvgXY] found driver_x driver_y
    set low_x $driver_x
    set low_y $driver_y
    set high_x $driver_x
    set high_y $driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set load [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
            if {![string match clkload* [$load getName]]} {
                set held 1
            }
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
        set low_x [expr {min($low_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_x [expr {max($high_x, $x)}]
        set high_y [expr {max($high_y, $y)}]
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set spread [expr {$high_x - $low_x + $high_y - $low_y > 40 * $dbu || $farthest > 20 * $dbu}]
    if {$spread} {
        set groups [leaf_groups $sinks]
    } else {
        set groups [list $sinks]
    }

    if {![string match clkbuf* $name] || $held} {
        if {!$spread} {
            continue
        }
        # insert_buffer stops on estimates left stale by the copies and moves
        estimate_parasitics -placement
        set index 0
        foreach group $groups {
            set pins {}
            foreach sink $group {
                lappend pins [get_pins [[[lindex $sink 0] getInst] getName]/CLK]
            }
            lassign [group_centre $group] x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_split_$index -net_name [$net getName]_split_$index
            incr index
        }
        incr split
        utl::info FLW 927 "clock tree: [llength $sinks] registers of [$net getName] split into $index groups"
        continue
    }

    # Extraction read about three times the slew of placement estimates on leaves whose buffer sat far
    # from its registers, so a leaf buffer over 10 um from their centroid is moved there.
    if {[llength $groups] == 1} {
        lassign [group_centre $sinks] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > 10.0} {
            place_at $inst $x $y
            incr moved
            utl::info FLW 929 [format "clock tree: %s moved %.1f um to its %d registers" $name $distance \
                [llength $sinks]]
        }
        continue
    }

    set kept ""
    foreach group $groups {
        lassign [group_centre $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$kept eq "" || $distance < $kept_distance} {
            set kept $group
            set kept_distance $distance
        }
    }
    set input [[$inst findITerm A] getNet]
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        if {$group eq $kept} {
            place_at $inst $x $y
            continue
        }
        incr index
        set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split_$index]
        set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_at $copy $x $y
    }
    incr split
    utl::info FLW 927 "clock tree: [llength $sinks] registers of [$net getName] split into [llength $groups] groups"
}
utl::info FLW 928 "clock tree: $split leaf nets split, $moved leaf buffers moved"
detailed_placement
estimate_parasitics -placement

# sta pin of an odb pin
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 942 "clock tree: no timing pin $name"
    }
    return $pin
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# register clock pins below a clock net, through the tree's buffers and inverters
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend pins [sta_pin $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [output_of $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pins {*}[registers_below [$output getNet]]
            }
        }
    }
    return $pins
}

proc pin_mean {pins} {
    set arrivals [lmap pin $pins {rise_arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc branch_window {registers} {
    set arrivals [lmap pin $registers {rise_arrival $pin}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [sta_pin $iterm]
        }
    }
    return $loads
}

# The builder builds every level from BUFx12, whose internal energy per edge is about three times a
# BUFx4's at the same load, and a leaf drives at most 16 registers within 20 um. Each leaf buffer
# takes the smallest of BUFx4, BUFx6f and BUFx12 that keeps the slew at its registers within 40 ps
# at SS. Every size is tried on all leaves at once, since a leaf's size changes only its own
# registers' slew, and the branches are balanced afterwards on the sized leaves.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_slew_max 40.0
set leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] && ![string match *_split_* $name]} {
        continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set pins {}
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
            lappend pins [sta_pin $iterm]
        } elseif {![string match clkload* [$load getName]]} {
            set leaf 0
        }
    }
    if {$leaf && [llength $pins] > 0} {
        lappend leaves [list $inst $pins]
    }
}
set leaf_slews {}
foreach size $leaf_sizes {
    set master [[ord::get_db] findMaster $size]
    foreach leaf $leaves {
        [lindex $leaf 0] swapMaster $master
    }
    estimate_parasitics -placement
    report_worst_slack -max
    foreach leaf $leaves {
        set slew 0.0
        foreach pin [lindex $leaf 1] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        dict lappend leaf_slews [[lindex $leaf 0] getName] $slew
    }
}
set leaf_count {}
foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set chosen [lindex $leaf_sizes end]
    foreach size $leaf_sizes slew [dict get $leaf_slews [$inst getName]] {
        if {$slew <= $leaf_slew_max} {
            set chosen $size
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    dict incr leaf_count $chosen
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 953 "clock tree: [llength $leaves] leaf buffers sized: $leaf_count"

# one delay buffer in front of some pins, beside a cell
proc add_delay {loads near} {
    global delay_cell delays
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$near getLocation] x y
    incr delays
    insert_buffer -buffer_cell $delay_cell -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_$delays -net_name clock_delay_$delays
}

global delay_cell delays
set delay_cell BUFx2_ASAP7_75t_L
set delays 0
set tolerance 5.0

# driver instance of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# branch heads are the clock gates and free buffers on the sub-taps
set branches {}
foreach net [$block getNets] {
    if {![string match clock_subtap_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set head [$iterm getInst]
        set output [output_of $head]
        set registers [registers_below [$output getNet]]
        if {[llength $registers] > 0} {
            lappend branches [list $head $iterm $output $registers]
        }
    }
}

# Branches whose own latency, from the head's clock input to the middle of its registers, is within
# a sub-tap's delay of the slowest move up onto the tap of their channel. The large branches, whose
# builder trees have a level more, then end near the small ones. This comes before the taps are
# sized, so that each tap is sized with the heads that it drives.
report_worst_slack -max
set latencies {}
set subtap_delays {}
foreach branch $branches {
    lassign $branch head input output registers
    lassign [branch_window $registers] low high
    lappend latencies [expr {($low + $high) / 2 - [rise_arrival [sta_pin $input]]}]
    set subtap [driver_of [$input getNet]]
    lappend subtap_delays [expr {[rise_arrival [sta_pin [$subtap findITerm Y]]] - [rise_arrival [sta_pin [$subtap findITerm A]]]}]
}
set slowest [tcl::mathfunc::max {*}$latencies]
set stage [expr {[tcl::mathop::+ {*}$subtap_delays] / [llength $subtap_delays]}]
set raised 0
foreach branch $branches latency $latencies {
    lassign $branch head input output registers
    if {$latency <= $slowest - $stage} {
        continue
    }
    set subtap [driver_of [$input getNet]]
    set tap_net [[$subtap findITerm A] getNet]
    $input disconnect
    $input connect $tap_net
    incr raised
}
utl::info FLW 947 [format "clock tree: branch latency %.1f to %.1f ps, sub-tap %.1f ps, %d branches moved onto the taps" \
    [tcl::mathfunc::min {*}$latencies] $slowest $stage $raised]
estimate_parasitics -placement

# The taps are balanced next, so that every channel's sub-taps switch together. A tap whose loads
# are reached earlier than the latest tap's by more than the tolerance gets the smaller buffer that
# brings it nearest, down to BUFx4, whose slew at the tap's loads stays under the limit; what is
# left goes to the branch delay buffers below.
set taps {}
dict for {channel tap_net} $clock_taps {
    lappend taps [list [driver_of $tap_net] [load_pins $tap_net]]
}
report_worst_slack -max
set means [lmap entry $taps {pin_mean [lindex $entry 1]}]
set latest [tcl::mathfunc::max {*}$means]
set resized 0
foreach entry $taps mean $means {
    lassign $entry tap loads
    if {$latest - $mean <= $tolerance} {
        continue
    }
    set best [$tap getMaster]
    set best_error [expr {$latest - $mean}]
    foreach size {12 8 6f 4} {
        $tap swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        report_worst_slack -max
        set error [expr {abs($latest - [pin_mean $loads])}]
        if {$error < $best_error} {
            set best [$tap getMaster]
            set best_error $error
        }
    }
    $tap swapMaster $best
    estimate_parasitics -placement
    incr resized
    utl::info FLW 946 [format "clock tree: %s %.1f ps early, now %s within %.1f ps" [$tap getName] \
        [expr {$latest - $mean}] [$best getName] $best_error]
}

# Each head then gets buffers in series after its output until the middle of its registers'
# arrivals meets the latest branch's, so that the whole clock spreads little more than its widest
# branch. Behind a gate the delay buffers toggle only while the gate is open.
set target ""
set step 16.0
for {set round 1} {$round <= 6} {incr round} {
    report_worst_slack -max
    set middles {}
    set widest 0.0
    foreach branch $branches {
        lassign [branch_window [lindex $branch 3]] low high
        lappend middles [expr {($low + $high) / 2}]
        set widest [expr {max($widest, $high - $low)}]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$middles]
    }
    set added 0
    set late 0
    foreach branch $branches middle $middles {
        set deficit [expr {$target - $middle}]
        if {$deficit < -$tolerance} {
            incr late
        }
        if {$deficit <= $step / 2 + $tolerance} {
            continue
        }
        lassign $branch head input output registers
        set count [expr {$round == 1 ? max(1, int($deficit / $step - 0.5)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            add_delay [load_pins [$output getNet]] $head
            incr added
        }
    }
    utl::info FLW 944 [format "clock tree: balance round %d, target %.1f ps, widest branch %.1f ps, %d late, %d delay buffers added" \
        $round $target $widest $late $added]
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# A BUFx2 pad moves a branch by about its step, which leaves up to half a step. Each branch that is
# still off by more than two ps gets its last pad, the one that drives the branch, sized: every
# candidate size is tried on all such pads at once, since a pad changes only its own branch, and each
# pad keeps the size that brings its branch nearest the target. A branch early by ten ps or more
# without a pad gets one first.
report_worst_slack -max
set trims {}
foreach branch $branches {
    lassign $branch head input output registers
    lassign [branch_window $registers] low high
    set deficit [expr {$target - ($low + $high) / 2}]
    if {abs($deficit) <= 2.0} {
        continue
    }
    set net [$output getNet]
    set last ""
    while {1} {
        set loads [$net getITerms]
        set next ""
        foreach iterm $loads {
            if {![$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set last $next
        set net [[output_of $next] getNet]
    }
    if {$last eq "" && $deficit >= 10.0} {
        add_delay [load_pins [$output getNet]] $head
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set last [$iterm getInst]
            }
        }
    }
    if {$last ne ""} {
        lappend trims [list $last $registers [$last getMaster]]
    }
}
if {[llength $trims] > 0} {
    detailed_placement
    estimate_parasitics -placement
    set trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    set errors {}
    foreach size $trim_sizes {
        set master [[ord::get_db] findMaster $size]
        foreach trim $trims {
            [lindex $trim 0] swapMaster $master
        }
        estimate_parasitics -placement
        report_worst_slack -max
        foreach trim $trims {
            lassign [branch_window [lindex $trim 1]] low high
            dict lappend errors [[lindex $trim 0] getName] [expr {abs($target - ($low + $high) / 2)}]
        }
    }
    set sized {}
    foreach trim $trims {
        set pad [lindex $trim 0]
        set row [dict get $errors [$pad getName]]
        set best [lsearch -exact $row [tcl::mathfunc::min {*}$row]]
        $pad swapMaster [[ord::get_db] findMaster [lindex $trim_sizes $best]]
        dict incr sized [lindex $trim_sizes $best]
    }
    detailed_placement
    estimate_parasitics -placement
    utl::info FLW 950 "clock tree: [llength $trims] branch pads sized for the last ps: $sized"
}

# Each sram hangs on the tap of the channel that its pins face, through its own clock gate, which
# opens only in the cycles that access it and drives the clock pin itself. The gate is sized so that
# the sram is clocked 90 to 130 ps ahead of the register mean at the slow corner, aiming at 110. The
# srams' inputs need 50 ps of hold at every corner, and their write data comes straight from
# registers, so at a lead of 20 ps at FF (40 at SS) over half of the write data inputs took hold
# buffers. The lead shrinks to about 0.6 of itself at FF with the whole tree, so 110 at SS gives
# about 65 at FF.
# In the first build with the gates, an ICGx1 ahead of release 1.1's BUFx6f took 34 ps and the
# buffer 43 ps, which left the srams only 84 to 90 ps ahead. A larger LVT gate on the pin does both
# jobs in about 45 ps, and nothing behind it toggles in an idle cycle.
set sram_chains {}
foreach entry $sram_clock_pins {
    lassign $entry clock_pin gate
    set sram [$clock_pin getInst]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set channel [channel_of $pin_x]
    set outline [$sram getBBox]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set gate_x [expr {[$outline xMin] - 3000}]
    } else {
        set gate_x [expr {[$outline xMax] + 2000}]
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    [$gate findITerm CLK] connect [dict get $clock_taps $channel]
    $clock_pin connect $gated_net
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    dict set sram_chains [$sram getName] [list $clock_pin $gate_x $pin_y $gate]
    utl::info FLW 922 [format "clock tree: %s clk on the tap of channel %d through %s" [$sram getName] $channel \
        [$gate getName]]
}
detailed_placement
estimate_parasitics -placement

# Every size is tried on all gates at once, since a gate moves only its own sram, and each gate keeps
# the size that brings its lead nearest the aim with a pin slew of at most 50 ps at SS, the BUFx6f's
# of release 1.1 and some margin.
set sram_lead_aim 110.0
set sram_lead_max 130.0
set sram_slew_max 50.0
set gate_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L \
    ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set candidates {}
foreach size $gate_sizes {
    set master [[ord::get_db] findMaster $size]
    dict for {name chain} $sram_chains {
        [lindex $chain 3] swapMaster $master
    }
    estimate_parasitics -placement
    set mean [lindex [register_mean core_clk] 0]
    dict for {name chain} $sram_chains {
        set pin [sta_pin [lindex $chain 0]]
        set lead [expr {$mean - [rise_arrival $pin]}]
        set slew [get_property $pin slew_max_rise]
        dict lappend candidates $name [list $size $lead $slew]
    }
}
set sizes {}
dict for {name chain} $sram_chains {
    set best ""
    foreach candidate [dict get $candidates $name] {
        lassign $candidate size lead slew
        if {$slew > $sram_slew_max} {
            continue
        }
        if {$best eq "" || abs($lead - $sram_lead_aim) < abs([lindex $best 1] - $sram_lead_aim)} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        set best [lindex [dict get $candidates $name] end]
    }
    [lindex $chain 3] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    dict incr sizes [lindex $best 0]
    utl::info FLW 949 [format "clock tree: %s gate %s, %.1f ps ahead, pin slew %.1f ps" $name {*}$best]
}
detailed_placement
estimate_parasitics -placement

# A sram still clocked too early gets BUFx2 delay buffers ahead of its gate. They toggle in every
# cycle, so they are the last resort.
set sram_delays 0
for {set round 1} {$round <= 6} {incr round} {
    set mean [lindex [register_mean core_clk] 0]
    set added 0
    dict for {name chain} $sram_chains {
        lassign $chain clock_pin x y gate
        if {$mean - [rise_arrival [sta_pin $clock_pin]] <= $sram_lead_max} {
            continue
        }
        incr sram_delays
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin [$gate findITerm CLK]]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_delay_$sram_delays -net_name sram_delay_$sram_delays
        incr added
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
set mean [lindex [register_mean core_clk] 0]
dict for {name chain} $sram_chains {
    set early [expr {$mean - [rise_arrival [sta_pin [lindex $chain 0]]]}]
    if {$early < $sram_lead_aim - 20.0 || $early > $sram_lead_max} {
        utl::warn FLW 951 [format "clock tree: %s clocked %.1f ps ahead of the register mean, outside %.0f to %.0f ps" \
            $name $early [expr {$sram_lead_aim - 20.0}] $sram_lead_max]
    }
}
utl::info FLW 945 "clock tree: $delays tap and branch delay buffers, sram gates $sizes, $sram_delays sram delay buffers"

# Clock nets that reach only buffers, inverters and clock gates get double spacing on M4 to M7, where
# their long runs lie: the top tree, the sub-taps, and the upper levels of the builder's branches.
# The leaf nets, which reach registers and srams, keep the default rule. No pin is reached on M4 or
# above, so the router meets the rule at every pin; the release's builder rule, which doubled spacing
# on M1 to M3 as well, was marked against the router's own pin vias.
create_ndr -name clock_top -spacing {M4:M7 *2} -width {M4:M7 *1}
set ruled {}
foreach net [$block getNets] {
    set driver ""
    set internal 1
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            set internal 0
        }
    }
    if {$driver eq "" || !$internal || [llength [$net getITerms]] < 2} {
        continue
    }
    set name [$driver getName]
    if {[regexp {^clock_(root|centre|half|tap|subtap|free|delay)} $name -> level]} {
    } elseif {[dict exists $sram_gates $name]} {
        set level sram
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
        set level gate
    } elseif {[string match clkbuf* $name]} {
        set level builder
    } elseif {[string match sram_* $name]} {
        set level sram
    } else {
        continue
    }
    assign_ndr -ndr clock_top -net [$net getName]
    dict incr ruled $level
}
utl::info FLW 948 "clock tree: nets on the double-spacing rule by driver: $ruled"
# nets named as an instance lose their parasitics in the spef reader
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::error FLW 952 "clock tree: net [$net getName] has the name of an instance"
    }
}
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# insertion delay and skew at the register and sram clock pins, slow corner
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach clock {core_clk apb_clk} {
    lassign [register_mean $clock] mean low high count
    puts $report [format "%s registers %d insertion min %.1f mean %.1f max %.1f ps spread %.1f ps" \
        $clock $count $low $mean $high [expr {$high - $low}]]
    if {$clock ne "core_clk"} {
        continue
    }
    foreach pin $sram_pins {
        set arrival [rise_arrival $pin]
        puts $report [format "%s sram %s arrival %.1f ps (%+.1f ps from the register mean)" \
            $clock [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
}
close $report
report_clock_skew -setup
report_clock_skew -hold

# Hold slack at the sram inputs fell from the tree step to the routed block by 23.6 ps at the 1% point
# in release 1.0 (runs/hold.rst), so repair keeps 24 ps more there on top of the 8 ps of the SDC. The
# ECO stage repairs the rest on extracted parasitics.
set sram_hold_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set_clock_uncertainty -hold 32 $sram_hold_pins

# ldpc_ready feeds its port flop and the link's output enable. The port flop's hold delay goes on a
# branch of its own, so that the enable path to the data register keeps its setup time.
set ready_pin [get_pins -of_objects [get_cells {u_link.ready_registered*}] -filter "name == D"]
if {[llength $ready_pin] != 1} {
    utl::error FLW 926 "clock tree: the ldpc_ready port flop was not found"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $ready_pin -buffer_name ldpc_ready_port_buffer \
    -net_name ldpc_ready_port
estimate_parasitics -placement

# timing repair, then legalize what it added
repair_timing_helper
detailed_placement
check_placement -verbose
