read_db $::env(ODB)
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
        lappend cells [list $inst $stem]
    }
}

# swap until SLVT is 40% of the cells
set total [expr {$slvt + [llength $cells]}]
set swapped 0
foreach entry $cells {
    if {$slvt >= 0.40 * $total} {
        break
    }
    lassign $entry inst stem
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT, now $slvt of $total"
write_db $::env(OUT)
