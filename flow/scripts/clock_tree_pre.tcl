# The long nets of the top tree cross the srams on M6, and the release's routed tree came out up to
# 41 ps earlier than its estimate on M5 where those nets were long, so clock wires are estimated on M6.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The tree builder would put the srams on a macro tree of their own, clocked well ahead of the
# registers around them. Each sram is clocked through a clock gate of its own, which opens only in
# the cycles that access it. The sram clock pins and the clock inputs of their gates are taken off
# here, and each gate is hung on its channel's tap, with the sram's chain behind it, after the tree
# is built.
global sram_clock_pins sram_gates
set sram_clock_pins {}
set sram_gates {}
set sram_edges {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 921 "clock tree: [$inst getName] clk is not driven by a clock gate"
    }
    lappend sram_clock_pins [list $clock_pin $gate]
    dict set sram_gates [$gate getName] [$inst getName]
    $clock_pin disconnect
    [$gate findITerm CLK] disconnect
    lappend sram_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
utl::info FLW 920 "clock tree: [llength $sram_clock_pins] sram clock pins and their gates taken off the tree"

# logic channels between the srams, west to east
global clock_channels
set clock_channels {}
set west [$core xMin]
foreach edge [lsort -integer -index 0 $sram_edges] {
    lassign $edge sram_west sram_east
    if {$sram_west > $west} {
        lappend clock_channels [list $west $sram_west]
    }
    set west [expr {max($west, $sram_east)}]
}
if {[$core xMax] > $west} {
    lappend clock_channels [list $west [$core xMax]]
}

proc channel_of {x} {
    global clock_channels
    set best 0
    set best_distance ""
    set index 0
    foreach channel $clock_channels {
        lassign $channel west east
        set distance [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc channel_centre {index} {
    global clock_channels
    lassign [lindex $clock_channels $index] west east
    return [expr {($west + $east) / 2}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# registers of a clock net by channel, as {channel {iterm x y} ...}
proc registers_by_channel {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_register [$iterm getInst]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [channel_of $x] [list $iterm $x $y]
    }
    return $groups
}

proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Clock gates stand beside their registers, one in each channel that holds their registers. A gate
# whose registers lie in several channels gets a copy in each of them, so that no gated branch
# crosses an sram.
global branch_heads
set branch_heads {}
set clones 0
set strays 0
set root_net [[$block findBTerm core_clk] getNet]
set apb_nets [list [[$block findBTerm apb_clk] getNet]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_gates [$inst getName]]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $root_net} {
        lappend apb_nets [[$inst findITerm GCLK] getNet]
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set kept [registers_by_channel $gated]
    if {[dict size $kept] == 0} {
        continue
    }

    # the largest group keeps the original gate
    # A copy is made only for sixteen registers or more in a channel. Fewer stay on the gate and the
    # builder reaches them across the sram, since a small copy would need several delay pads to meet
    # the large branches.
    set order [lsort -integer -decreasing -stride 2 -index 0 [concat {*}[lmap {channel sinks} $kept {list [llength $sinks] $channel}]]]
    set first 1
    foreach {count channel} $order {
        set sinks [dict get $kept $channel]
        if {$first} {
            set gate $inst
            set first 0
        } elseif {$count < 16} {
            incr strays $count
            continue
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_c$channel]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set clone_net [new_clock_net [$gated getName]_c$channel]
            [$gate findITerm GCLK] connect $clone_net
            foreach sink $sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
        place_at $gate {*}[centroid $sinks]
        lappend branch_heads [list $gate $channel]
    }
}
utl::info FLW 940 "clock tree: [llength $branch_heads] gated branches, $clones of them on copied gates, $strays registers left on a gate in another channel"

# Registers on no gate hang on a buffer of their own in each channel, which stands in for the gate.
set free_buffer [$db findMaster BUFx4_ASAP7_75t_L]
dict for {channel sinks} [registers_by_channel $root_net] {
    set head [odb::dbInst_create $block $free_buffer clock_free_c$channel]
    set head_net [new_clock_net clock_free_c${channel}_net]
    [$head findITerm Y] connect $head_net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $head_net
    }
    place_at $head {*}[centroid $sinks]
    lappend branch_heads [list $head $channel]
}

# The top tree is drawn here and not by the builder. A root buffer at the west pin drives the strip
# to a centre buffer in the channel at mid length. It feeds three half-tree buffers, west, centre and
# east, each in the channel nearest the middle of its taps, and they feed one tap at mid height in
# every channel, so that every branch head sees the same six buffers with the sub-taps below.
set channel_count [llength $clock_channels]
set centre_channel [channel_of [expr {([$core xMin] + [$core xMax]) / 2}]]
set west_taps {}
set east_taps {}
for {set channel 0} {$channel < $channel_count} {incr channel} {
    if {$channel < $centre_channel} {
        lappend west_taps $channel
    } elseif {$channel > $centre_channel} {
        lappend east_taps $channel
    }
}

# the channel whose centre is nearest the middle of a set of taps, by the farthest tap
proc half_channel {taps} {
    set best ""
    foreach candidate $taps {
        set reach 0
        foreach tap $taps {
            set reach [expr {max($reach, abs([channel_centre $tap] - [channel_centre $candidate]))}]
        }
        if {$best eq "" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    return $best
}

global clock_top_nets clock_taps
set clock_top_nets {}
set clock_taps {}
set drive_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set top_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set subtap_buffer [$db findMaster BUFx12_ASAP7_75t_L]

# A net must not take its driver's name. The parasitics writer names a net's inner nodes NET:N,
# which the reader takes for pin N of an instance of that name, and drops.
proc top_buffer {name master input x y} {
    global clock_top_nets
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set net [new_clock_net ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    lappend clock_top_nets $net
    return $net
}

set root_net_out [top_buffer clock_root $drive_buffer $root_net [expr {[$core xMin] + 2 * $dbu}] $middle_y]
set centre_net [top_buffer clock_centre $drive_buffer $root_net_out [channel_centre $centre_channel] $middle_y]
set half_nets {}
foreach {side taps} [list west $west_taps centre [list $centre_channel] east $east_taps] {
    if {[llength $taps] == 0} {
        continue
    }
    set channel [half_channel $taps]
    set half_net [top_buffer clock_half_$side $top_buffer $centre_net [channel_centre $channel] $middle_y]
    foreach tap $taps {
        set tap_net [top_buffer clock_tap_c$tap $top_buffer $half_net [channel_centre $tap] $middle_y]
        dict set clock_taps $tap $tap_net
    }
}

# Each tap drives sub-taps along its channel, one for every twelve branch heads or fewer, and each
# head hangs on the sub-tap nearest to it, so that no tap net spans the channel with many loads.
global clock_branch_nets
set clock_branch_nets {}
set subtap_count 0
foreach channel [lsort -integer [lsort -unique [lmap entry $branch_heads {lindex $entry 1}]]] {
    set heads {}
    foreach entry $branch_heads {
        lassign $entry head head_channel
        if {$head_channel == $channel} {
            lappend heads [list $head [lindex [$head getLocation] 1]]
        }
    }
    set heads [lsort -integer -index 1 $heads]
    set groups [expr {([llength $heads] + 11) / 12}]
    set size [expr {([llength $heads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $heads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_y 0
        foreach member $members {
            incr sum_y [lindex $member 1]
        }
        set subtap_net [top_buffer clock_subtap_c${channel}_$group $subtap_buffer [dict get $clock_taps $channel] \
            [channel_centre $channel] [expr {$sum_y / [llength $members]}]]
        incr subtap_count
        foreach member $members {
            set head [lindex $member 0]
            set pin [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
            set iterm [$head findITerm $pin]
            $iterm disconnect
            $iterm connect $subtap_net
            set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
            lappend clock_branch_nets [[$head findITerm $output] getNet]
        }
    }
}
detailed_placement

# The builder builds the branches below the heads and the apb_clk tree, and nothing above them.
set builder_nets $apb_nets
lappend builder_nets {*}$clock_branch_nets
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
    -clk_nets [join [lmap net $builder_nets {$net getName}] " "]]
utl::info FLW 941 [format "clock tree: %d taps, %d sub-taps, %d branch heads, %d nets for the builder" \
    [dict size $clock_taps] $subtap_count [llength $branch_heads] [llength $builder_nets]]
