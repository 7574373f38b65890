# one line for each register and sram clock pin: place, arrival, the clock cells above it, and the
# clock gate and leaf driver it hangs on
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_arrival {inst pin} {
    set sta_pin [get_pins -quiet [$inst getName]/$pin]
    if {$sta_pin eq ""} {
        return -1
    }
    return [rise_arrival $sta_pin]
}

# clock cells from the port down to a net, nearest the port first
proc clock_path {net} {
    global clock_paths
    set name [$net getName]
    if {[info exists clock_paths($name)]} {
        return $clock_paths($name)
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
        set path {}
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set path [list $inst]
        } else {
            set path [concat [clock_path [$input getNet]] [list $inst]]
        }
    }
    set clock_paths($name) $path
    return $path
}

proc write_clock_table {file_name} {
    global clock_paths
    array unset clock_paths
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set table [open $file_name w]
    puts $table [join {pin kind x y arrival levels gate gate_x gate_y gate_levels gate_in gate_out \
        leaf leaf_x leaf_y leaf_arrival leaf_master} \t]
    set pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock == 1"]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set kind register
        if {[$inst isBlock]} {
            set kind sram
        }
        lassign [$iterm getAvgXY] found x y
        set path [clock_path [$iterm getNet]]
        set gate ""
        set gate_index -1
        for {set index 0} {$index < [llength $path]} {incr index} {
            if {[string match ICG* [[[lindex $path $index] getMaster] getName]]} {
                set gate [lindex $path $index]
                set gate_index $index
            }
        }
        set leaf [lindex $path end]
        lassign [$leaf getLocation] leaf_x leaf_y
        set leaf_pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
        set row [list [get_full_name $pin] $kind [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] \
            [format %.1f [rise_arrival $pin]] [llength $path]]
        if {$gate eq ""} {
            lappend row - - - - - -
        } else {
            lassign [$gate getLocation] gate_x gate_y
            lappend row [$gate getName] [format %.2f [expr {$gate_x / $dbu}]] [format %.2f [expr {$gate_y / $dbu}]] \
                $gate_index [format %.1f [pin_arrival $gate CLK]] [format %.1f [pin_arrival $gate GCLK]]
        }
        lappend row [$leaf getName] [format %.2f [expr {$leaf_x / $dbu}]] [format %.2f [expr {$leaf_y / $dbu}]] \
            [format %.1f [pin_arrival $leaf $leaf_pin]] [[$leaf getMaster] getName]
        puts $table [join $row \t]
    }
    close $table
}
