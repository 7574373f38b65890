# scan_replace fails on asap7, so every DFFHQN is rebuilt as SDFH of the same size and flavour by odb.
# SI is tied to the flop's own QN until scan_stitch.tcl builds the chains after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> size flavour]} {
        continue
    }
    set name [$flop getName]
    set location [$flop getLocation]
    set data [[$flop findITerm D] getNet]
    set clock [[$flop findITerm CLK] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    $scan_flop setLocation {*}$location
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# anything sequential left over cannot join a chain
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match ICG* $master] || [string match SDFH* $master]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
utl::info FLW 901 "scan swap: $swapped flops now SDFH"
if {[llength $left]} {
    utl::error FLW 902 "scan swap: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}
