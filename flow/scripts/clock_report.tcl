# clock insertion, spread, sram offsets and clock slew of a database at one corner
set corner $::env(CORNER_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/sdc/smr.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
source [file join [file dirname [info script]] clock_arrivals.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "clock report: $corner, $parasitics, [file tail $::env(ODB)]"
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
foreach clock {core_clk apb_clk} {
    lassign [register_mean $clock] mean low high count
    puts [format "%s %s registers %d insertion min %.1f mean %.1f max %.1f ps spread %.1f ps" \
        $corner $clock $count $low $mean $high [expr {$high - $low}]]
    if {$clock eq "core_clk"} {
        foreach pin $sram_pins {
            set arrival [rise_arrival $pin]
            puts [format "%s %s sram %s arrival %.1f ps (%+.1f ps from the register mean)" \
                $corner $clock [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        }
    }
}

# clock pin slew, and leaf nets over 60 ps with the distance from their driver to their sinks
set over {}
set worst 0.0
set pins 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
        dict lappend over [[[sta::sta_to_db_pin $pin] getNet] getName] $slew
    }
}
puts [format "%s clock pin slew worst %.1f ps, %d of %d pins over 60 ps on %d nets" $corner $worst \
    [llength [concat {*}[dict values $over]]] $pins [dict size $over]]
dict for {name slews} $over {
    set net [$block findNet $name]
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend sinks [list $x $y]
        }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set away [expr {(abs([lindex $driver 0] - $centre_x) + abs([lindex $driver 1] - $centre_y)) / double($dbu)}]
    puts [format "%s   %s %d sinks, worst %.1f ps, driver %.1f um from their centre" $corner $name \
        [llength $sinks] [tcl::mathfunc::max {*}$slews] $away]
}

if {[info exists ::env(CLOCK_TABLE)]} {
    source [file join [file dirname [info script]] clock_branches.tcl]
    write_clock_table $::env(CLOCK_TABLE)
}

# clock nets by tree level, and how many carry a non-default rule
set levels {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set level port
    } else {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^clock_(root|centre|half|tap|subtap|free|delay)} $name -> level]} {
        } elseif {[string match u_sram_* $name]} {
            set level sram
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set level gate
        } elseif {[string match clkbuf* $name] || [string match *_split_* $name]} {
            set level branch
        } elseif {[string match sram_* $name]} {
            set level sram
        } else {
            set level other
        }
    }
    dict incr levels "$level nets"
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict incr levels "$level ruled"
    }
}
foreach level {port root centre half tap subtap delay free gate branch sram other} {
    if {[dict exists $levels "$level nets"]} {
        set ruled [expr {[dict exists $levels "$level ruled"] ? [dict get $levels "$level ruled"] : 0}]
        puts [format "%s clock nets %s %d, %d with a non-default rule" $corner $level [dict get $levels "$level nets"] $ruled]
    }
}
