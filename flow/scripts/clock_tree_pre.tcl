# clock wires are estimated on M5, which carries the trunk and the branches
set_wire_rc -clock -layer M5

# The tree builder would put the srams on a macro tree of their own, clocked well ahead of the
# registers around them. Their clock pins are taken off here and hung on the register tree after it
# is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    lappend sram_clock_pins [list $clock_pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
utl::info FLW 920 "clock tree: [llength $sram_clock_pins] sram clock pins taken off the tree"
