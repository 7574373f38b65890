# one corner a session: with several loaded, the fast view takes the slow clock-to-output
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
suppress_message STA 1212
read_corner_libraries $corner
read_db $::env(RESULTS)/6_final.odb

# write_timing_model ignores set_timing_derate, so the SDC's derates are noted while it is read and put into
# the delays through a derated SDF
set derates {}
proc ::set_timing_derate {args} {
    lappend ::derates $args
}
read_mode_sdc func
rename ::set_timing_derate {}
read_spef $::env(RESULTS)/6_final.spef

# derates by kind of delay, side and cell
set factors {}
foreach derate $derates {
    lassign {} side kind value cells
    foreach word $derate {
        switch -glob -- $word {
            -early - -late { set side [string range $word 1 end] }
            -cell_delay { set kind cell }
            -net_delay { set kind net }
            -* { error "set_timing_derate $word is not carried into the views" }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } else {
                    set cells [lmap object $word { get_name $object }]
                }
            }
        }
    }
    if {$side eq "" || $kind eq "" || $value eq ""} {
        error "set_timing_derate $derate is not carried into the views"
    }
    if {[llength $cells]} {
        foreach cell $cells { dict set factors $kind,$side,$cell $value }
    } else {
        dict set factors $kind,$side, $value
    }
}
foreach key {cell,early, cell,late, net,early, net,late,} {
    if {![dict exists $factors $key]} { error "the SDC sets no derate $key" }
}

# Once delays are annotated, write_timing_model builds each output's table on the driver's delay at no load,
# which adds the SDC's load a second time. The outputs are therefore taken from a model of plain delays,
# which the parent derates like its own cells.
write_timing_model -library_name smr_$corner $check/plain_$corner.lib

# One SDF entry for each pin pair, with the earliest and latest delay of its conditional arcs, since the
# reader matches none of the conditions that write_sdf gives. The timing checks stay with the libraries:
# the SDF's unconditional check takes one condition's value. The SRAMs' read arcs keep their Liberty delay,
# since the reader finds no bus pin, and no port path passes an SRAM.
proc write_derated_cell {out lines} {
    set cell ""
    foreach line $lines {
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell]} break
    }
    foreach kind {cell net} {
        foreach side {early late} {
            set factor($kind,$side) [dict get $::factors $kind,$side,]
            if {[dict exists $::factors $kind,$side,$cell]} { set factor($kind,$side) [dict get $::factors $kind,$side,$cell] }
        }
    }
    set delays {}
    foreach line $lines {
        if {![regexp {\(IOPATH (\S+) (\S+) \(([^()]*)\) \(([^()]*)\)} $line -> from to rise fall]} continue
        foreach edge {rise fall} {
            if {[set $edge] eq ""} continue
            lassign [split [string map {:: :} [set $edge]] :] low high
            set key [list $from $to $edge]
            if {[dict exists $delays $key]} {
                lassign [dict get $delays $key] held_low held_high
                set low [expr {min($low, $held_low)}]
                set high [expr {max($high, $held_high)}]
            }
            dict set delays $key [list $low $high]
        }
    }
    set written {}
    set checks 0
    foreach line $lines {
        if {[regexp {^\s*\(TIMINGCHECK$} $line]} {
            set checks 1
            continue
        }
        if {$checks} {
            if {[regexp {^\s*\)$} $line]} { set checks 0 }
            continue
        }
        if {[regexp {^\s*\(COND } $line]} continue
        if {[regexp {^(\s*)\(IOPATH (\S+) (\S+) } $line -> indent from to]} {
            if {[list $from $to] in $written} continue
            lappend written [list $from $to]
            set values {}
            foreach edge {rise fall} {
                if {[dict exists $delays [list $from $to $edge]]} {
                    lassign [dict get $delays [list $from $to $edge]] low high
                    lappend values [format (%.4f::%.4f) [expr {$low * $factor(cell,early)}] [expr {$high * $factor(cell,late)}]]
                } else {
                    lappend values ()
                }
            }
            puts $out "${indent}(IOPATH $from $to [join $values])"
            continue
        }
        if {[string first (INTERCONNECT $line] >= 0} {
            set triples [regexp -all -inline -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line]
            if {![llength $triples]} { error "no min::max delay in '$line'" }
            set scaled ""
            set start 0
            foreach {whole low high} $triples {
                append scaled [string range $line $start [expr {[lindex $whole 0] - 1}]]
                append scaled [format (%.4f::%.4f) [expr {[string range $line {*}$low] * $factor(net,early)}] \
                    [expr {[string range $line {*}$high] * $factor(net,late)}]]
                set start [expr {[lindex $whole 1] + 1}]
            }
            set line $scaled[string range $line $start end]
        }
        puts $out $line
    }
}

# derated delays
set nominal $check/nominal_$corner.sdf
set derated $check/derated_$corner.sdf
write_sdf -digits 4 -no_timestamp -no_version $nominal
set in [open $nominal]
set out [open $derated w]
set lines {}
while {[gets $in line] >= 0} {
    if {[string match " (CELL" $line] && [llength $lines]} {
        write_derated_cell $out $lines
        set lines {}
    }
    lappend lines $line
}
write_derated_cell $out $lines
close $in
close $out
read_sdf $derated
report_annotated_delay -cell -net
file delete $nominal $derated
write_timing_model -library_name smr_$corner $check/derated_$corner.lib

# the view: inputs and their checks from the derated model, outputs and clock pins from the plain one
proc pin_groups {path} {
    set in [open $path]
    set lines [split [read -nonewline $in] \n]
    close $in
    set parts {}
    set group {}
    foreach line $lines {
        if {![llength $group] && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
            set group [list $line]
        } elseif {[llength $group]} {
            lappend group $line
            if {$line eq "$indent\}"} {
                lappend parts [list pin $name $group]
                set group {}
            }
        } else {
            lappend parts [list line $line]
        }
    }
    return $parts
}
set plain {}
foreach part [pin_groups $check/plain_$corner.lib] {
    lassign $part type name group
    if {$type eq "pin"} { dict set plain $name $group }
}
set taken 0
set out [open $::env(HANDOFF)/smr_$corner.lib w]
foreach part [pin_groups $check/derated_$corner.lib] {
    lassign $part type name group
    if {$type eq "line"} {
        puts $out [lindex $part 1]
        continue
    }
    if {![dict exists $plain $name]} { error "pin $name is in the derated model only" }
    set text [join [dict get $plain $name] \n]
    if {[string match "*direction : output;*" $text] || [string match "*clock : true;*" $text]} {
        puts $out $text
        incr taken
    } else {
        puts $out [join $group \n]
    }
    dict unset plain $name
}
close $out
if {[dict size $plain] || !$taken} { error "the plain and derated models differ in their pins" }

# The parent derates the plain output arcs late as the block's SDC does. A Liberty arc holds no early
# clock-to-output, and in the first full run no output arrived earlier than 0.906 of its arc at SS or FF,
# so the early derate is 0.89.
set out [open $::env(HANDOFF)/smr_model.sdc w]
puts $out "# written by make handoff (flow/scripts/handoff.tcl): derates of the smr cell in a parent"
puts $out "set_timing_derate -late -cell_delay [dict get $factors cell,late,] \[get_lib_cells */smr\]"
puts $out "set_timing_derate -early -cell_delay 0.89 \[get_lib_cells */smr\]"
close $out

if {$corner eq "SS"} {
    write_abstract_lef $::env(HANDOFF)/smr.lef
}
