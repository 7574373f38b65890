global sram_clock_pins
set block [ord::get_db_block]

# true where a clock net is reached from its port through buffers alone, with no clock gate between
proc ungated_from {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root && [llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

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

# The registers sit mostly behind clock gates, and the few ungated ones are clocked late. Each sram
# gets a buffer of its own beside its clock pin, fed from the nearest ungated tree buffer that is
# early enough, and more buffers in series until it is clocked 20 to 50 ps ahead of the register
# mean, which eases the sram's input hold and its read path.
set register_mean [lindex [register_mean core_clk] 0]
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_buffers {}
foreach entry $sram_clock_pins {
    lassign $entry clock_pin root
    set sram [$clock_pin getInst]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        if {![ungated_from [[$inst findITerm Y] getNet] $root]} {
            continue
        }
        if {[rise_arrival [get_pins [$inst getName]/Y]] > $register_mean - 60.0} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "clock tree: no early ungated buffer of $root for [$sram getName]"
    }
    set name "sram_clock_[string map {. _} [$sram getName]]"
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer_0]
    set net [odb::dbNet_create $block ${name}_0]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set outline [$sram getBBox]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set buffer_x [expr {[$outline xMin] - 3000}]
    } else {
        set buffer_x [expr {[$outline xMax] + 2000}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers [$sram getName] [list $buffer $net $name]
    utl::info FLW 922 [format "clock tree: %s clk fed from %s, %.1f um away" [$sram getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement
estimate_parasitics -placement

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
for {set round 1} {$round < 4} {incr round} {
    set mean [lindex [register_mean core_clk] 0]
    set added 0
    foreach pin $sram_pins {
        set sram [[sta::sta_to_db_pin $pin] getInst]
        set early [expr {$mean - [rise_arrival $pin]}]
        if {$early < 50.0} {
            continue
        }
        lassign [dict get $sram_buffers [$sram getName]] buffer net name
        set clock_pin [$sram findITerm clk]
        set extra [odb::dbInst_create $block $clock_buffer ${name}_buffer_$round]
        set extra_net [odb::dbNet_create $block ${name}_$round]
        $extra_net setSigType CLOCK
        $clock_pin disconnect
        [$extra findITerm A] connect $net
        [$extra findITerm Y] connect $extra_net
        $clock_pin connect $extra_net
        lassign [$buffer getLocation] x y
        $extra setLocation $x [expr {$y + 270 * $round}]
        $extra setPlacementStatus PLACED
        dict set sram_buffers [$sram getName] [list $extra $extra_net $name]
        utl::info FLW 925 [format "clock tree: %s %.1f ps ahead of the register mean, buffer %d added" \
            [$sram getName] $early $round]
        incr added
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# insertion delay and skew at the register and sram clock pins, slow corner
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

# Hold at the sram inputs fell by up to 38 ps from the tree to the routed block in the first full run,
# mostly as the sram clock pins were reached later once routed, so repair keeps 30 ps more there.
set sram_hold_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set_clock_uncertainty -hold 38 $sram_hold_pins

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
