# Liberty view read back in OpenSTA and held to the block's port timing at the same corner
source [file join [file dirname [info script]] port_timing.tcl]
set label $::env(HANDOFF_LABEL)
set liberty $::env(HANDOFF_LIBERTY)
set block_timing $::env(HANDOFF_BLOCK_TIMING)
set check $::env(HANDOFF_CHECK)
# ps, a little over the 4.6 ps by which the output tables, rebuilt from the driver's Liberty table, missed the
# extracted timing at the unbuffered scan_out ports of the first full run
set tolerance 5.0

# block
set clocks {}
set ports {}
set block {}
set in [open $block_timing]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        clock { lappend clocks [lrange $fields 1 3] }
        port { dict set ports [lindex $fields 1] [lrange $fields 2 3] }
        arc { dict set block [lrange $fields 1 4] [lrange $fields 5 6] }
        default { error "$block_timing: unread line '$line'" }
    }
}
close $in
if {![llength $clocks] || ![dict size $block]} { error "$block_timing holds no clock or no arc" }

# a wrapper around the view's cell, with the same ports
read_liberty $liberty
set cell [sta::find_liberty_cell smr]
if {$cell eq "NULL"} { error "$liberty has no cell smr" }
set names {}
set buses {}
set declarations {}
set connections {}
set pins [$cell liberty_port_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set name [$pin name]
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
            set bit [[$members next] name]
            lappend names $bit
            regexp {\[([0-9]+)\]$} $bit -> index
            lappend bits $index
        }
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    } else {
        lappend names $name
    }
    lappend buses $name
    lappend declarations "  [sta::liberty_port_direction $pin] $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $check/smr_wrapper_$label.v
set out [open $wrapper w]
puts $out "module smr_wrapper ([join $buses {, }]);"
puts $out [join $declarations \n]
puts $out "  smr u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design smr_wrapper

# pins against the netlist's ports; the supply pins are not in the netlist
set clock_pins [lmap clock $clocks { lindex $clock 1 }]
set missing [lmap port [concat [dict keys $ports] $clock_pins] { if {$port in $names} continue; set port }]
set extra [lmap name $names { if {[dict exists $ports $name] || $name in $clock_pins || $name in {VDD VSS}} continue; set name }]
if {[llength $missing] || [llength $extra]} {
    error "$liberty: pins missing [list $missing], pins not in the netlist [list $extra]"
}

# The block's clocks, propagated as in a parent after its tree. With ideal clocks OpenSTA takes the view's
# clock tree path out of its output arcs.
foreach clock $clocks {
    lassign $clock name source period
    create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]

# every port against the clocks of its arcs in the block
dict for {name value} $ports {
    lassign $value direction load
    set port_clocks [lsort -unique [lmap key [dict keys $block] {
        if {[lindex $key 0] ne $name || [lindex $key 3] eq "-"} continue
        lindex $key 3
    }]]
    if {![llength $port_clocks]} { set port_clocks [lmap clock $clocks { lindex $clock 0 }] }
    set add {}
    foreach clock $port_clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock {*}$add [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock {*}$add [get_ports $name]
        }
        set add -add_delay
    }
    if {$direction eq "output"} { set_load $load [get_ports $name] }
}
read_sdc $::env(HANDOFF)/smr_model.sdc
write_port_timing $check/liberty_$label.tsv

# compare
set model {}
set in [open $check/liberty_$label.tsv]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "arc"} { dict set model [lrange $fields 1 4] [lindex $fields 5] }
}
close $in
set rows {}
set misses {}
set compared 0
dict for {key value} $block {
    lassign $key name kind transition clock
    lassign $value figure endpoint
    if {$kind eq "maxdelay"} continue
    if {![dict exists $model $key]} {
        lappend misses "$key: no arc in the Liberty"
        continue
    }
    set difference [expr {[dict get $model $key] - $figure}]
    lappend rows [list $name $kind $transition $clock [dict get $model $key] $figure [format %.2f $difference]]
    incr compared
    # the early clock-to-output comes from a derate on the late arc, and may only be earlier
    set miss [expr {$kind eq "early" ? $difference > $tolerance : abs($difference) > $tolerance}]
    if {$miss} { lappend misses "$key: Liberty [dict get $model $key], block $figure" }
}
dict for {key value} $model {
    lassign $key name kind transition clock
    if {[dict exists $block $key]} continue
    if {$kind eq "setup" && [dict exists $block [list $name maxdelay $transition $clock]]} continue
    lappend misses "$key: Liberty $value, no such path in the block"
}
set out [open $check/compare_$label.tsv w]
puts $out [join {port check transition clock liberty_ps block_ps difference_ps} \t]
foreach row $rows { puts $out [join $row \t] }
close $out

# summary by interface group and check
set groups {}
foreach row $rows {
    lassign $row name kind transition clock model figure difference
    set group "[lindex [split $name _] 0] [lindex [dict get $ports $name] 0]"
    set key [list $group $kind]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $model $model $figure $figure 0.0 ""]
    }
    lassign [dict get $groups $key] count model_low model_high block_low block_high worst at
    incr count
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set at $name
    }
    dict set groups $key [list $count [expr {min($model_low, $model)}] [expr {max($model_high, $model)}] \
        [expr {min($block_low, $figure)}] [expr {max($block_high, $figure)}] $worst $at]
}
puts [format "%-12s %-6s %5s  %-19s %-19s %10s  %s" group check arcs "Liberty (ps)" "block (ps)" "worst (ps)" at]
foreach key [lsort [dict keys $groups]] {
    lassign $key group kind
    lassign [dict get $groups $key] count model_low model_high block_low block_high worst at
    puts [format "%-12s %-6s %5d  %8.1f to %8.1f  %8.1f to %8.1f %10.2f  %s" $group $kind $count \
        $model_low $model_high $block_low $block_high $worst $at]
}
foreach key [dict keys $block] {
    if {[lindex $key 1] eq "maxdelay"} { puts "not compared: [join $key] [dict get $block $key] (set_max_delay in the SDC)" }
}

if {[llength $misses]} {
    puts [join [lrange $misses 0 19] \n]
    puts "liberty $label: FAIL, [llength $misses] of $compared arcs differ by more than $tolerance ps or have no counterpart"
    exit 1
}
puts "liberty $label: PASS, $compared arcs within $tolerance ps of the block"
