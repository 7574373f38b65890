set limit 24
set units {u_interpolator u_gain u_equalizer u_timing_loop u_branch_metric u_viterbi u_writeback}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FANOUT FAIL: no database to read ([expr {[info exists ::env(ODB)] ? $::env(ODB) : {ODB unset}}])"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "database $::env(ODB)"

proc is_register {inst} {
    return [expr {[$inst isBlock] || [[$inst getMaster] isSequential]}]
}

proc is_clock_gate {inst} {
    return [expr {![$inst isBlock] && [$inst findITerm GCLK] ne "NULL"}]
}

proc is_repeater {inst} {
    if {[is_register $inst]} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_text {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return "undriven"
    }
    set inst [$driver getInst]
    return "[$inst getName] ([[$inst getMaster] getName])"
}

# Buffers and inverters are walked back to the register, port or gate that feeds them, because
# that source is what gets cloned in the RTL.
proc source_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            break
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
    return $net
}

proc tree_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            incr count
            continue
        }
        foreach output [outputs_of $inst] {
            incr count [tree_loads $output]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# clock nets
set clock_of {}
foreach clock {core_clk apb_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FANOUT FAIL: no clock port $clock"
        exit 1
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $clock_of $net]} {
            continue
        }
        dict set clock_of $net $clock
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {([is_clock_gate $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK") || ![is_register $inst]} {
                lappend pending {*}[outputs_of $inst]
            }
        }
    }
}

# pipeline registers and clock gates
set registers {}
set gates {}
set other_clock 0
set found {}
foreach inst [$block getInsts] {
    if {![regexp {^([a-z_]+)\.} [$inst getName] -> unit] || $unit ni $units || [$inst isBlock] || ![is_register $inst]} {
        continue
    }
    dict incr found $unit
    set clock_net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_net [$iterm getNet]
        }
    }
    if {$clock_net eq "NULL" || ![dict exists $clock_of $clock_net]} {
        puts "FANOUT FAIL: [$inst getName] has no clock from a clock port"
        exit 1
    }
    if {[dict get $clock_of $clock_net] ne "core_clk"} {
        incr other_clock
    } elseif {[is_clock_gate $inst]} {
        lappend gates $inst
    } else {
        lappend registers $inst
    }
}
foreach unit $units {
    if {![dict exists $found $unit]} {
        puts "FANOUT FAIL: no register named $unit.*, so the pipeline cannot be found"
        exit 1
    }
    puts "$unit: [dict get $found $unit] registers and clock gates"
}
puts "pipeline: [llength $registers] registers and [llength $gates] clock gates on core_clk, $other_clock on other clocks"

# Nets join the pipeline forward from every register output and backward from every data
# and enable input, through combinational cells only. The scan pins SI and SE are not
# followed, so the chains and scan_en do not pull in the whole block.
set pipeline {}
set forward {}
foreach inst $registers {
    lappend forward {*}[outputs_of $inst]
}
while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {[dict exists $pipeline $net] || [dict exists $clock_of $net]} {
        continue
    }
    dict set pipeline $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
            lappend forward {*}[outputs_of [$iterm getInst]]
        }
    }
}

set backward {}
foreach inst [concat $registers $gates] {
    foreach pin {D ENA} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend backward [$iterm getNet]
        }
    }
}
set visited {}
while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {[dict exists $visited $net] || [dict exists $clock_of $net]} {
        continue
    }
    dict set visited $net 1
    dict set pipeline $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} {
        continue
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend backward [$iterm getNet]
        }
    }
}

# load counts
set all_nets {}
set pipeline_nets {}
set over {clock 0 pipeline 0 other 0}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $clock_of $net]} {
        set class clock
    } elseif {[dict exists $pipeline $net]} {
        set class pipeline
    } else {
        set class other
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    lappend all_nets [list $net $count $class]
    if {$class eq "pipeline"} {
        lappend pipeline_nets [list $net $count]
    }
    if {$count > $limit} {
        dict incr over $class
    }
}
set all_nets [lsort -integer -decreasing -index 1 $all_nets]
set pipeline_nets [lsort -integer -decreasing -index 1 $pipeline_nets]
puts "signal nets [llength $all_nets]: clock [dict size $clock_of], pipeline data [llength $pipeline_nets]"
puts "nets over $limit loads: clock [dict get $over clock], pipeline data [dict get $over pipeline], other [dict get $over other]"

puts ""
puts "worst nets of the block"
puts [format "%-6s %-9s %-36s %s" loads class net driver]
foreach entry [lrange $all_nets 0 9] {
    lassign $entry net count class
    puts [format "%-6d %-9s %-36s %s" $count $class [$net getName] [driver_text $net]]
}

puts ""
puts "worst data nets outside the pipeline"
puts [format "%-6s %-12s %-36s %s" loads net driver source]
set shown 0
foreach entry $all_nets {
    lassign $entry net count class
    if {$class eq "other" && $shown < 10} {
        incr shown
        puts [format "%-6d %-12s %-36s %s" $count [$net getName] [driver_text $net] [driver_text [source_net $net]]]
    }
}

puts ""
puts "pipeline nets over $limit loads"
puts [format "%-6s %-12s %-36s %s" loads net driver source]
set sources {}
foreach entry $pipeline_nets {
    lassign $entry net count
    if {$count <= $limit} {
        break
    }
    set source [source_net $net]
    dict incr sources $source
    puts [format "%-6d %-12s %-36s %s" $count [$net getName] [driver_text $net] [driver_text $source]]
}

if {[dict size $sources] == 0} {
    puts "none"
} else {
    puts ""
    puts "sources of those nets, with the loads behind their buffers and inverters"
    puts [format "%-6s %-6s %s" nets loads source]
    set summary {}
    dict for {source count} $sources {
        lappend summary [list $count [tree_loads $source] [driver_text $source]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $summary] {
        puts [format "%-6d %-6d %s" {*}$entry]
    }
}

puts ""
if {[llength $pipeline_nets] == 0} {
    puts "FANOUT FAIL: no pipeline nets found"
    exit 1
}
lassign [lindex $pipeline_nets 0] worst worst_count
set worst_text "[$worst getName] from [regsub { \(.*\)$} [driver_text [source_net $worst]] {}] with $worst_count loads"
if {[dict get $over pipeline] > 0} {
    puts "FANOUT FAIL: [dict get $over pipeline] pipeline nets over $limit loads, worst $worst_text"
    exit 1
}
puts "FANOUT PASS: worst pipeline net $worst_text, limit $limit"
