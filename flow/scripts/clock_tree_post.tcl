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

# latest rising arrival at a pin, in ps
proc rise_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        utl::error FLW 924 "clock tree: no arrival at [get_full_name $pin]"
    }
    return [expr {$latest * 1e12}]
}

proc register_mean {clock} {
    # arrivals are found by a full timing update
    report_worst_slack -max
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            continue
        }
        lappend arrivals [rise_arrival $pin]
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 923 "clock tree: no register arrivals for $clock"
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(SMR_SDC)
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

# timing repair, then legalize what it added
repair_timing_helper
detailed_placement
check_placement -verbose
