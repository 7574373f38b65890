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
