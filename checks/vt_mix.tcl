set slvt_limit 35.0

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "VT MIX FAIL: no database to read ([expr {[info exists ::env(ODB)] ? $::env(ODB) : {ODB unset}}])"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "database $::env(ODB)"

# Taps, fill and decap have no signal pin and are counted apart, because fill would dilute
# the SLVT share. The srams are counted apart too.
set cells {L 0 R 0 SL 0}
set physical {L 0 R 0 SL 0}
set families {}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr unknown $name
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        dict incr physical $vt
        regexp {^[A-Z]+} $name family
        dict incr families $family
    } else {
        dict incr cells $vt
    }
}

set total [expr {[dict get $cells L] + [dict get $cells R] + [dict get $cells SL]}]
set physical_total [expr {[dict get $physical L] + [dict get $physical R] + [dict get $physical SL]}]
puts [format "%-6s %8s %8s %10s" vt cells share physical]
foreach {vt label} {L LVT R RVT SL SLVT} {
    set share [expr {$total > 0 ? 100.0 * [dict get $cells $vt] / $total : 0.0}]
    puts [format "%-6s %8d %7.1f%% %10d" $label [dict get $cells $vt] $share [dict get $physical $vt]]
}
puts [format "%-6s %8d %8s %10d" total $total "" $physical_total]
puts "physical cells by kind: [expr {$physical_total > 0 ? $families : {none}}]"
puts "macros: $macros"
if {$physical_total > 0} {
    puts [format "note: SLVT would be %.1f%% of all %d standard cells with the physical cells counted" \
        [expr {100.0 * ([dict get $cells SL] + [dict get $physical SL]) / ($total + $physical_total)}] \
        [expr {$total + $physical_total}]]
}

if {[dict size $unknown] > 0} {
    puts "VT MIX FAIL: masters without an ASAP7 threshold suffix: $unknown"
    exit 1
}
if {$total == 0} {
    puts "VT MIX FAIL: no standard cells in the database"
    exit 1
}
set slvt_share [expr {100.0 * [dict get $cells SL] / $total}]
if {$slvt_share > $slvt_limit} {
    puts [format "VT MIX FAIL: SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share $total $slvt_limit]
    exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_share $total $slvt_limit]
