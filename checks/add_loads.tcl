read_db $::env(ODB)
set block [ord::get_db_block]
set loads 30

# the first viterbi decision register with a small output net
set names {}
foreach inst [$block getInsts] {
    if {[string match u_viterbi.decision* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend names [$inst getName]
    }
}
set target NULL
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] < 10} {
        set target [$output getNet]
        break
    }
}
if {$target eq "NULL"} {
    puts "no viterbi decision register found"
    exit 1
}

set count 0
foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
        incr count
    }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$count < $loads} {incr index} {
    set buffer [odb::dbInst_create $block $master extra_load_$index]
    [$buffer findITerm A] connect $target
    incr count
}
puts "net [$target getName] of [$inst getName] now drives $count loads"
write_db $::env(OUT)
