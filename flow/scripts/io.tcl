# pin regions by edge; the fe and ldpc pins are placed by pins.tcl once the srams stand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk" || [regexp {^(fe|ldpc)_} $name]} {
        continue
    }
    lappend west $name
}

# core_clk at mid height, the rest of the west group along the edge
set_io_pin_constraint -pin_names core_clk -region left:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names $west -region left:*
