# the flow's libraries at one corner: the platform's NLDM sets of the three Vt flavours and the SRAM view
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                SEQ_${flavour}_${corner}_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
}

# The SDC's driving cells stand for the parent's drivers. A Liberty arc starts at the pin, so the views and
# the block timing that they are compared with are both taken with ideal drive.
proc read_mode_sdc {mode} {
    proc ::set_driving_cell {args} {}
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(SMR_SDC)
    rename ::set_driving_cell {}
}

# Port timing in the terms of a Liberty arc, in ps, for each port, check, transition and clock:
#   setup     data from the pin to the register, plus its setup time, less the clock from its pin
#   hold      clock from its pin, plus the hold time, less the data from the pin
#   late      latest arrival at an output after the launching edge at the clock pin
#   early     earliest such arrival
#   maxdelay  data from the pin plus the setup time, where the SDC bounds the pin with set_max_delay
# An input takes the worst over its registers, as write_timing_model does.
proc write_port_timing {path} {
    set out [open $path w]
    set clock_pins {}
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        lappend clock_pins $source
        puts $out [join [list clock [get_name $clock] $source [get_property $clock period]] \t]
    }
    set ports [lsort -dictionary -index 1 [lmap port [get_ports *] { list $port [get_full_name $port] }]]
    foreach item $ports {
        lassign $item port name
        if {$name in $clock_pins} continue
        set direction [get_property $port direction]
        set load [expr {$direction eq "output" ? [format %.2f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]] : "-"}]
        puts $out [join [list port $name $direction $load] \t]
        foreach side {max min} {
            foreach transition {rise fall} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1]
                }
                set worst {}
                foreach end $ends {
                    set arrival [$end data_arrival_time]
                    if {$direction eq "input"} {
                        set data [expr {$arrival - [[lindex [get_property $end points] 0] arrival]}]
                        set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
                        if {[$end is_path_delay]} {
                            set kind maxdelay
                            set figure [expr {$data + [$end margin]}]
                        } elseif {$side eq "max"} {
                            set kind setup
                            set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]
                        } else {
                            set kind hold
                            set figure [expr {[$end target_clk_delay] + [$end margin] - $data}]
                        }
                    } else {
                        set clock [get_name [get_property $end startpoint_clock]]
                        set kind [expr {$side eq "max" ? "late" : "early"}]
                        set figure [expr {$arrival - [[sta::find_clock $clock] time rise]}]
                    }
                    set key [list $kind $clock]
                    if {[dict exists $worst $key]} {
                        set held [lindex [dict get $worst $key] 0]
                        if {$kind eq "early" ? $figure >= $held : $figure <= $held} continue
                    }
                    dict set worst $key [list $figure [get_full_name [$end pin]]]
                }
                dict for {key value} $worst {
                    lassign $key kind clock
                    lassign $value figure endpoint
                    set figure [format %.2f [expr {$figure * 1e12}]]
                    puts $out [join [list arc $name $kind $transition $clock $figure $endpoint] \t]
                }
            }
        }
    }
    close $out
}
