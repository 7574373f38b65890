foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# the activity file fills an array in the ::so namespace
namespace eval ::so {}
source $::env(ACTIVITY)
set scene [sta::cmd_scene]

# figures of the sign-off analysis
set figures {}
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    dict set figures [get_full_name $inst] [sta::instance_power $inst $scene]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
            dict set unannotated [get_full_name $pin] 1
        }
    }
}

# clock pin internal power
# Every other pin of the registers and SRAMs keeps its duty but stops toggling, so only the
# internal power tables of the clock pin are left.
set srams [get_cells -hierarchical -filter "is_memory"]
set sinks [concat [all_registers -cells] $srams]
set duties {}
foreach inst $sinks {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_clock]} continue
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}

# Reading an activity after a change propagates all activities again, so every duty is read
# before the first one is set.
foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0 $duty
}
set held {}
foreach inst $sinks {
    dict set held [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}

# clock network
# The SRAM model reads out on a combinational arc from clk. The arc is disabled before the
# clocks are defined, because the clock would otherwise spread into the logic behind rd_out.
set_disable_timing -from clk -to rd_out [get_lib_cells -of_objects $srams]
source $::env(CLOCK_SDC)

set network {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [get_property $cell is_memory]} continue
    set drivers [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clocked 1
    foreach pin $drivers {
        if {![sta::is_clock $pin]} { set clocked 0 }
    }
    if {!$clocked} continue
    lappend network $inst

    # an activity file of another database leaves the tree without annotation
    foreach pin $drivers {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            error "[get_full_name $pin] has no annotated activity"
        }
    }
}

if {![llength $network]} {
    error "no clock network in $::env(CLOCK_SDC)"
}

# split by part
foreach part {buffers gates sram_chains register_pins sram_pins register_internal sram_internal} {
    set count($part) 0
    set power($part) {0.0 0.0 0.0}
}
proc add {part internal switching leakage} {
    global power
    lassign $power($part) sum_internal sum_switching sum_leakage
    set power($part) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
}

foreach inst $network {
    set name [get_full_name $inst]
    set cell [$inst liberty_cell]
    # the chains from the taps to the sram clock pins: their delay buffers, the buffer at each pin
    # and, from release 1.2, each sram's own clock gate
    if {[string match sram_* $name] || [string match u_sram_* $name]} {
        set part sram_chains
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set part buffers
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]]} {
        set part gates
    } else {
        error "[get_full_name $inst] ([get_property $inst ref_name]) is in the clock network but is no buffer, inverter or clock gate"
    }
    incr count($part)
    lassign [dict get $figures $name] internal switching leakage

    # The driver's switching power is shared out over its load capacitance, and the share of the
    # register and SRAM clock pins is moved to their own rows.
    set remaining $switching
    foreach driver [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [$driver net]
        if {$net eq "NULL"} continue
        set load [sta::Net_capacitance $net $scene max]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set sink [get_full_name [$pin instance]]
            if {![dict exists $held $sink] || ![get_property $pin is_clock]} continue
            set share [expr {$switching * [sta::LibertyPort_capacitance [$pin liberty_port] $scene max] / $load}]
            set sink_part [expr {[get_property [[$pin instance] liberty_cell] is_memory] ? "sram" : "register"}]
            incr count(${sink_part}_pins)
            add ${sink_part}_pins 0.0 $share 0.0
            set remaining [expr {$remaining - $share}]
            incr count(${sink_part}_internal)
            add ${sink_part}_internal [dict get $held $sink] 0.0 0.0
        }
    }
    add $part $internal $remaining $leakage
}

# table
proc row {label group count values} {
    lassign $values internal switching leakage
    puts [format "%-22s %-11s %6d %10.4f %10.4f %10.4f %10.4f" $label $group $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {($internal + $switching + $leakage) * 1e3}]]
}
set network_power {0.0 0.0 0.0}
foreach part {buffers gates sram_chains register_pins sram_pins} {
    set network_power [lmap sum $network_power value $power($part) {expr {$sum + $value}}]
}

puts [format "%-22s %-11s %6s %10s %10s %10s %10s" part group count internal switching leakage "total mW"]
row "tree buffers" clock $count(buffers) $power(buffers)
row "clock gates" clock $count(gates) $power(gates)
row "sram chains" clock $count(sram_chains) $power(sram_chains)
row "register clock pins" clock $count(register_pins) $power(register_pins)
row "sram clock pins" clock $count(sram_pins) $power(sram_pins)
row "clock network" clock [llength $network] $network_power
row "register clock pins" sequential $count(register_internal) $power(register_internal)
row "sram clock pins" macro $count(sram_internal) $power(sram_internal)
