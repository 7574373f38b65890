read_db $::env(ODB)
set block [ord::get_db_block]

# chain positions from the trace of the intact database
set position {}
set order [open $::env(ORDER)]
while {[gets $order line] >= 0} {
    regexp {^([0-9]+) ([0-9]+) (.*)$} $line -> chain index name
    dict set position $chain $index [$block findInst $name]
}
close $order

proc scan_input {chain index} {
    return [[dict get $::position $chain $index] findITerm SI]
}

proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

if {$::env(CASE) eq "netlist"} {
    # scan_in[2] and scan_in[5] trade their loads
    set first [[$block findBTerm "scan_in\[2\]"] getNet]
    set second [[$block findBTerm "scan_in\[5\]"] getNet]
    set first_loads [$first getITerms]
    set second_loads [$second getITerms]
    foreach iterm $first_loads {
        move $iterm $second
    }
    foreach iterm $second_loads {
        move $iterm $first
    }

    # chain 3 passes by its flop 400, which still listens on the chain
    move [scan_input 3 401] [[scan_input 3 400] getNet]
} elseif {$::env(CASE) eq "database"} {
    # chain 6 leaves out its flop 300, whose SI goes back to its own QN as before stitching
    set dropped [dict get $position 6 300]
    move [scan_input 6 301] [[scan_input 6 300] getNet]
    move [scan_input 6 300] [[$dropped findITerm QN] getNet]
} else {
    utl::error FLW 950 "unknown case $::env(CASE)"
}

write_db $::env(OUTPUT)
