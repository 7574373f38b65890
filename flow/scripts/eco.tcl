# extract_parasitics rewrites the routed wires in the database that it reads, after which the router finds
# violations on almost every net. Extraction runs in a session of its own, and this one reads its spef, once for
# each corner.
if {[info exists ::env(ECO_EXTRACT)]} {
    lassign $::env(ECO_EXTRACT) database spef
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}

set_thread_count $::env(NUM_CORES)
set started [clock seconds]
set record [open $::env(ECO_RECORD) w]
set work [file rootname $::env(ECO_OUT)]

proc note {text} {
    puts $::record $text
    flush $::record
    puts "eco: $text"
}

# pins of every signal net with the cell behind each, and every cell's master and status
proc netlist_state {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return [list $nets $cells]
}

proc extract {database spef} {
    set ::env(ECO_EXTRACT) [list $database $spef]
    exec [info nameofexecutable] -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc check_report {corner check} {
    sta::redirect_string_begin
    report_check_types -$check -scenes $corner
    set text [sta::redirect_string_end]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
            if {$worst eq ""} {
                set worst [list $value $limit $pin]
            }
        }
    }
    if {$worst eq ""} {
        error "eco: no $check check read at $corner"
    }
    return $worst
}

proc endpoints {corner side {slack_max ""}} {
    set arguments [list -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1]
    if {$slack_max ne ""} {
        lappend arguments -slack_max $slack_max
    }
    return [find_timing_paths {*}$arguments]
}

proc worst_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no $side paths at $corner"
    }
    return $worst
}

# worst value and count over the limit for slew, capacitance and fanout, worst slack and failing endpoints for
# setup and hold, at each corner
proc figures {} {
    set found {}
    foreach corner $::env(CORNERS) {
        foreach check {max_slew max_capacitance max_fanout} {
            lassign [check_report $corner $check] value limit pin
            sta::redirect_string_begin
            report_check_types -$check -scenes $corner -violators
            set over [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
            dict set found $corner $check [list $value $over "limit [format %.2f $limit], at $pin"]
        }
        foreach side {max min} check {setup hold} {
            dict set found $corner $check [list [worst_slack $corner $side] [llength [endpoints $corner $side 0]] ""]
        }
    }
    return $found
}

proc figure_table {before after} {
    note "slew and slack in ps, capacitance in fF; count is pins over the limit or endpoints failing"
    note [format "%-6s %-16s %10s %6s %10s %6s" corner check before count after count]
    dict for {corner checks} $before {
        dict for {check figure} $checks {
            lassign $figure value over where
            lassign [dict get $after $corner $check] value_after over_after where_after
            note [format "%-6s %-16s %10.2f %6d %10.2f %6d   %s" $corner $check $value $over $value_after \
                $over_after $where_after]
        }
    }
}

# libraries and database
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
note "input $::env(ECO_IN)"

# parasitics before the changes
extract $::env(ECO_IN) ${work}_before.spef

# constraints
# The port budgets are counted from a register clock pin that the SDC picks by its arrival, so the SDC is read
# once the extracted parasitics are in, as at sign-off.
set ::clock_tree_built 1
source $::env(SMR_SDC)
set_propagated_clock [all_clocks]

# clock trim
# The long top-tree nets from the centre buffer to the west and east halves can come out of routing
# slower than their estimates while the centre channel, fed over a short net, does not move, so its
# registers switch early (runs/clock_tree.rst). Each tap whose registers switch more than 8 ps before
# the latest channel's, on the extracted parasitics, gets BUFx2 pads ahead of it, about 21 ps each.
source [file join [file dirname [info script]] clock_arrivals.tcl]

proc registers_below {net} {
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend pins [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
        }
    }
    return $pins
}

proc channel_means {taps} {
    report_worst_slack -max
    set means {}
    foreach tap $taps {
        set arrivals [lmap pin [lindex $tap 1] {rise_arrival $pin}]
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# The trim runs in the first round only (ECO_TRIM = 1); a later round reports the channels.
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_c[0-9]+$} [$inst getName]]} {
        lappend taps [list $inst [registers_below [[$inst findITerm Y] getNet]]]
    }
}
set means [channel_means $taps]
set latest [tcl::mathfunc::max {*}$means]
set trim {}
foreach tap $taps mean $means {
    set early [expr {$latest - $mean}]
    set count [expr {$::env(ECO_TRIM) == 1 && $early > 8.0 ? int($early / 21.0 + 0.5) : 0}]
    note [format "clock trim: %s registers %.1f ps before the latest channel, %d pads" \
        [[lindex $tap 0] getName] $early $count]
    if {$count > 0} {
        lappend trim [list [lindex $tap 0] $count]
    }
}
set trimmed [expr {[llength $trim] > 0}]
if {$trimmed} {
    remove_fillers
    lassign [netlist_state] nets_before cells_before
    global_route -start_incremental
    set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    foreach entry $trim {
        lassign $entry tap count
        set input [$tap findITerm A]
        set feed [$input getNet]
        for {set index 0} {$index < $count} {incr index} {
            set name clock_delay_[$tap getName]_eco_$index
            set pad [odb::dbInst_create $block $pad_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$pad findITerm A] connect $feed
            [$pad findITerm Y] connect $net
            $pad setLocation {*}[$tap getLocation]
            $pad setPlacementStatus PLACED
            assign_ndr -ndr clock_top -net ${name}_net
            set feed $net
        }
        $input disconnect
        $input connect $feed
    }
    global_connect
    set means [channel_means $taps]
    note [format "clock trim: channel means now %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] \
        [tcl::mathfunc::max {*}$means]]
}
set before [figures]

# Vt swaps
# A cell of one function and size has the same outline and pins in all three Vt, so a swap needs no
# placement or routing change. The routed database is repaired this way first, and only what is left
# goes to buffering and an incremental route.
set vt_speed {R L SL}
set vt_swaps {}

proc vt_cell {instance vt} {
    set master [get_property $instance ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$base$vt]
    if {[llength $cells] == 0} {
        return ""
    }
    return [lindex $cells 0]
}

proc cell_vt {instance} {
    regexp {_(R|L|SL)$} [get_property $instance ref_name] -> vt
    return $vt
}

proc swap_vt {instance vt} {
    global vt_swaps
    set cell [vt_cell $instance $vt]
    if {$cell eq "" || [cell_vt $instance] eq $vt} {
        return 0
    }
    set name [get_full_name $instance]
    if {![dict exists $vt_swaps $name]} {
        dict set vt_swaps $name [list $instance [get_property $instance ref_name]]
    }
    replace_cell $instance $cell
    return 1
}

proc step_vt {instance direction} {
    set index [expr {[lsearch $::vt_speed [cell_vt $instance]] + $direction}]
    if {$index < 0 || $index >= [llength $::vt_speed]} {
        return 0
    }
    return [swap_vt $instance [lindex $::vt_speed $index]]
}

# cells that drive the data part of a path, from the endpoint back to the launch register
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        # a path from an input port ends here, since the property reader crashes on a port's pin
        if {[string first / [get_full_name $pin]] < 0} {
            break
        }
        if {[get_property $pin is_clock]} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            set instance [get_cells -of_objects $pin]
            if {![[sta::sta_to_db_inst $instance] isBlock]} {
                lappend cells $instance
            }
        }
    }
    return $cells
}

proc endpoint_slack {pin corner side} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e30
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc through_slack {instance corner side} {
    set worst 1e30
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        foreach path [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

# Timing paths are stale once a cell is swapped, so endpoints are kept by name.
proc pin_named {name} {
    set pattern [string map {[ {\[} ] {\]}} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 0} {
        set pin [get_ports $pattern]
    }
    return $pin
}

proc endpoint_names {corner side slack_max} {
    return [lmap path_end [endpoints $corner $side $slack_max] {get_full_name [$path_end pin]}]
}

proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]
set setup_target $::env(ECO_SETUP_MARGIN)
set hold_target $::env(ECO_HOLD_MARGIN)

# slew: the driver of each net over the limit goes to the fastest Vt
foreach corner $::env(CORNERS) {
    foreach name [slew_violators $corner] {
        set pin [pin_named $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            swap_vt [get_cells -of_objects $driver] SL
        }
    }
}
note "slew: [dict size $vt_swaps] drivers moved to SLVT"

# setup: the cells of each path short of the margin go one Vt faster, RVT first, until the endpoint
# has its margin
set setup_swaps 0
foreach name [endpoint_names $slow_corner max $setup_target] {
    set endpoint [pin_named $name]
    for {set round 0} {$round < 40} {incr round} {
        set current [lindex [find_timing_paths -to $endpoint -path_delay max -scenes $slow_corner \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$current eq "" || [sta::time_sta_ui [$current slack]] >= $setup_target} {
            break
        }
        set swapped 0
        foreach vt {R L} {
            foreach instance [path_cells $current] {
                if {[cell_vt $instance] eq $vt && [step_vt $instance 1]} {
                    incr setup_swaps
                    set swapped 1
                    break
                }
            }
            if {$swapped} {
                break
            }
        }
        if {!$swapped} {
            break
        }
    }
}
note "setup: $setup_swaps Vt steps toward SLVT for a margin of $setup_target ps at $slow_corner"

# hold: cells of each short path, the launch register first, go one Vt slower where their setup keeps its
# margin
set hold_swaps 0
foreach name [endpoint_names $fast_corner min $hold_target] {
    set endpoint [pin_named $name]
    set cells [lreverse [path_cells [lindex [find_timing_paths -to $endpoint -path_delay min \
        -scenes $fast_corner -group_path_count 1 -endpoint_path_count 1] 0]]]
    foreach instance $cells {
        while {[endpoint_slack $endpoint $fast_corner min] < $hold_target} {
            set before_setup [through_slack $instance $slow_corner max]
            set master [get_property $instance ref_name]
            if {![step_vt $instance -1]} {
                break
            }
            set after_setup [through_slack $instance $slow_corner max]
            if {$after_setup < $setup_target && $after_setup < $before_setup} {
                replace_cell $instance [lindex [get_lib_cells */$master] 0]
                break
            }
            incr hold_swaps
        }
    }
}
note "hold: $hold_swaps Vt steps toward RVT for a margin of $hold_target ps at $fast_corner"
set swapped {}
dict for {name swap} $vt_swaps {
    lassign $swap instance master
    set now [get_property $instance ref_name]
    if {$now ne $master} {
        lappend swapped [list $name $master $now]
    }
}
set vt_figures [figures]
figure_table $before $vt_figures
note "cells moved to another Vt: [llength $swapped]"
foreach swap $swapped {
    note "  vt [join $swap { }]"
}

proc misses {found} {
    set count 0
    dict for {corner checks} $found {
        dict for {check figure} $checks {
            lassign $figure value over
            incr count $over
        }
    }
    return $count
}

# Where the swaps leave nothing over a limit, or where buffering is not enabled, the database keeps its
# placement and wires.
set left [misses $vt_figures]
if {!$trimmed && ($left == 0 || $::env(ECO_ROUTE) != 1)} {
    if {$left == 0} {
        note "no miss left after the Vt swaps: placement and routing kept"
    } else {
        note "$left misses left after the Vt swaps, not buffered (ECO_ROUTE is $::env(ECO_ROUTE)):\
            placement and routing kept"
    }
    write_db $::env(ECO_OUT)
    note [format "run time %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
    close $record
    exit
}
note "$left misses left after the Vt swaps: buffering and incremental route"
set before $vt_figures

# repair
if {!$trimmed} {
    remove_fillers
    lassign [netlist_state] nets_before cells_before
    global_route -start_incremental
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set design_arguments {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend design_arguments $option $::env($variable)
    }
}
note "repair_design $design_arguments"
repair_design {*}$design_arguments -verbose

# repair_design judges a wire by its estimate, so a routed wire that is slower than that keeps its miss.
# The loads still over the limit on the extracted wire get a buffer of their own halfway from the driver.
set slow_loads {}
foreach corner $::env(CORNERS) {
    foreach name [slew_violators $corner] {
        set pin [pin_named $name]
        if {[get_property $pin direction] eq "input"} {
            dict set slow_loads [get_full_name [get_nets -of_objects $pin]] $name 1
        }
    }
}
set units [$block getDbUnitsPerMicron]
set index 0
dict for {net_name loads} $slow_loads {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach name [dict keys $loads] {
        lassign [[sta::sta_to_db_pin [pin_named $name]] getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([dict size $loads])}]
        set load_y [expr {$load_y + $y / double([dict size $loads])}]
    }
    set location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [dict keys $loads] -location $location \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    note "slew buffer eco_slew_$index on $net_name at [format {%.1f %.1f} {*}$location] um for [dict keys $loads]"
    incr index
}

# Setup and hold are repaired up to the slack that they had before, not to the flow's margins: the parasitics
# are extracted, so no estimate error needs covering, and a margin would rework every path within it.
set setup_margin [tcl::mathfunc::max 0.0 \
    [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {lindex [dict get $before $corner setup] 0}]]]
# A round whose route is the last may move hold by a few ps, so it repairs hold up to a floor
# (ECO_HOLD_FLOOR) where the slack before was lower.
set hold_margin [tcl::mathfunc::max $::env(ECO_HOLD_FLOOR) \
    [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {lindex [dict get $before $corner hold] 0}]]]
note [format "setup repaired up to %.2f ps, hold up to %.2f ps" $setup_margin $hold_margin]
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# repair_timing -hold can give up on a few endpoints (RSZ-0064): each that still fails gets a buffer of its own
set index 0
foreach corner $::env(CORNERS) {
    foreach path [endpoints $corner min 0] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
    }
}
if {$index > 0} {
    note "hold buffers inserted by hand: $index"
}

# legalize new and resized cells only
lassign [netlist_state] nets_repaired cells_repaired
set locked {}
dict for {name state} $cells_repaired {
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $state 0] \
        && [lindex $state 1] eq "PLACED"} {
        set inst [$block findInst $name]
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# changes against the routed database
lassign [netlist_state] nets_after cells_after
set added 0
set resized 0
set removed 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
set changed {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
    }
}
note "cells added $added, resized $resized, removed $removed; nets with changed or moved pins [llength $changed]"

# Where the repair changed nothing, the routed database goes on as it is and is not routed again.
if {$added == 0 && $resized == 0 && $removed == 0 && [llength $changed] == 0} {
    note "no change: the routed database is kept"
    close $record
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
}

# reroute
set rerouted [llength $changed]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file ${work}_congestion.rpt

# An ECO's detailed route can stop with DRT-1231 on a pin of a net that was never touched. Those nets lose their
# wires too, and the router runs again.
set drc_report ${work}_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc route {} {
    global block drc_report route_arguments rerouted work
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete $drc_report
        utl::teeFileBegin ${work}_route.log
        set failed [catch {detailed_route {*}$route_arguments} message]
        utl::teeFileEnd
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set log [open ${work}_route.log]
        set nets {}
        foreach line [split [read $log] \n] {
            if {![string match *DRT-1231* $line]} {
                continue
            }
            foreach {-> inst_name pin_name} [regexp -all -inline {([^\s/()]+)/([^\s/()]+)} $line] {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" \
                    && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        close $log
        if {[llength $nets] == 0} {
            error "eco: DRT-1231 names no net that could be rerouted"
        }
        foreach net [lsort -unique $nets] {
            note "DRT-1231 on [$net getName]: wires destroyed, routed again"
            incr rerouted
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "eco: detailed route failed with DRT-1231 three times"
}

# The top tree's nets keep their non-default rule through this route. The release's builder rule
# doubled spacing on M1 to M3 as well, and the router, reading its own pin vias back, marked 830
# spacing violations there; the own rule covers M4 to M7 only, where no pin is reached.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ruled
    }
}
note "$ruled nets routed with their non-default rule in force"
route

# antennas, as the flow repairs them
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route
    incr antenna_rounds
}
set antenna_violations [check_antennas]

# router result
if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUT)

# figures after the changes, on a fresh extraction
extract $::env(ECO_OUT) ${work}_after.spef
figure_table $before [figures]
note "nets rerouted $rerouted, router violations $violations, antenna violations $antenna_violations"
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
note [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
close $record

if {$violations > 0 || $antenna_violations > 0} {
    utl::error FLW 931 "eco: the routed database has $violations router and $antenna_violations antenna violations"
}
