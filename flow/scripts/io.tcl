# pin regions by edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set centre [expr {$width / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set front_end {}
set link {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
        continue
    }
    if {[string match fe_* $name]} {
        lappend front_end $name
    } elseif {[string match ldpc_* $name]} {
        lappend link $name
    } else {
        lappend west $name
    }
}

# front end on the north edge over the capture, link on the south edge over the link registers
set_io_pin_constraint -pin_names $front_end -region top:[expr {$centre - 15}]-[expr {$centre + 15}]
set_io_pin_constraint -pin_names $link -region bottom:[expr {$centre - 15}]-[expr {$centre + 15}]

# core_clk at mid height, the rest of the west group along the edge
set_io_pin_constraint -pin_names core_clk -region left:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names $west -region left:*
