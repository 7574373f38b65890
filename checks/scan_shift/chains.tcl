read_db $::env(ODB)
set block [ord::get_db_block]
set work $::env(WORK)

# netlist without physical-only cells
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $work/smr.v

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# scan inputs and scan outputs that a net reaches through buffers and inverters, each with its inversion
proc scan_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            lappend loads [list $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list [$bterm getName] $inverted]
        }
    }
    return $loads
}

# sequential cells
set flops {}
set latches {}
set clock_gates 0
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
        incr macros
    } elseif {[string match ICG* $master]} {
        incr clock_gates
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        dict set flops $inst 0
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        lappend latches [$inst getName]
    }
}

# walk every chain from scan_in to scan_out
set failures {}
set lengths {}
set chain_file [open $work/chains.txt w]
set order_file [open $work/order.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set length 0
    set clocks {}
    set previous "scan_in\[$chain\]"
    while 1 {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            lappend failures "chain $chain has [llength $loads] scan loads after $previous"
            break
        }
        lassign [lindex $loads 0] load inverted
        if {[string match scan_out* $load]} {
            if {$load ne "scan_out\[$chain\]"} {
                lappend failures "chain $chain ends on $load"
            }
            break
        }
        if {![dict exists $flops $load]} {
            lappend failures "chain $chain reaches [$load getName], which is not a flop"
            break
        }
        if {[dict get $flops $load] != 0} {
            lappend failures "chain $chain reaches [$load getName] a second time"
            break
        }
        dict set flops $load [expr {$chain + 1}]
        incr length
        set inverted [expr {!$inverted}]
        dict incr clocks [clock_port [[$load findITerm CLK] getNet]]
        puts $order_file "$chain $length [$load getName]"
        set previous [$load getName]
        set net [[$load findITerm QN] getNet]
    }

    # Both clocks run in phase in the simulation and no lockup latch exists, so a chain must keep to one clock.
    if {[dict keys $clocks] ne [list $expected_clock]} {
        lappend failures "chain $chain is clocked by [dict keys $clocks], not $expected_clock alone"
    }
    puts $chain_file "$chain $length $inverted"
    lappend lengths $length
    puts "chain $chain: $length flops on [dict keys $clocks], scan_out [expr {$inverted ? "inverted" : "true"}]"
}
close $chain_file
close $order_file

# every flop on a chain
set off_chain {}
dict for {inst chain} $flops {
    if {$chain == 0} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $off_chain] > 0} {
    lappend failures "[llength $off_chain] of [dict size $flops] flops are on no chain: [lrange $off_chain 0 4]"
}
if {[llength $latches] > 0} {
    lappend failures "[llength $latches] latches cannot join a chain: [lrange $latches 0 4]"
}
set on_chains [expr {[dict size $flops] - [llength $off_chain]}]
puts "flops $on_chains of [dict size $flops] on chains, and off chains by design $clock_gates clock gates and $macros SRAM macros"
puts "netlist $work/smr.v written without [join $physical_only { }]"

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    puts "chains FAIL"
    exit 1
}
puts "chains PASS: [llength $lengths] chains ([join $lengths { }]), $on_chains flops"
