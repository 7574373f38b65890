read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set out $::env(REPORTS_DIR)

# keep the nets that touch an sram and drop every other signal net
set srams {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
    }
}
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set on_sram 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set on_sram 1
        }
    }
    if {!$on_sram} {
        odb::dbNet_destroy $net
        continue
    }
    # the clock reaches every flop before the tree is built: keep its sram pins and the port
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64} {
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isBlock]} {
                $iterm disconnect
            }
        }
    }
    lappend kept $net
}
set pins 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
}
utl::info FLW 930 "macro access: [llength $kept] nets on $pins sram signal pins of [llength $srams] srams"

# global and detailed route of those nets
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
write_db $out/macro_access.odb

set unrouted {}
foreach net $kept {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
utl::info FLW 931 "macro access: [expr {[llength $kept] - [llength $unrouted]}] of [llength $kept] sram nets routed"

# supply: via stacks landing on each sram's M4 stripes, and the grid's connectivity
foreach inst $srams {
    set box [$inst getBBox]
    set landed {VDD 0 VSS 0}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M4" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    dict incr landed [$net getName]
                }
            }
        }
    }
    utl::info FLW 932 "macro access: [$inst getName] [$inst getOrient], [dict get $landed VDD] VDD and [dict get $landed VSS] VSS vias on its M4 stripes"
}
check_power_grid -net VDD -error_file $out/VDD.rpt
check_power_grid -net VSS -error_file $out/VSS.rpt
if {[llength $unrouted]} {
    utl::error FLW 933 "macro access: unrouted [lrange $unrouted 0 9]"
}
