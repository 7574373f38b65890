# the constraints of one mode as plain SDC, with the port budgets' reference registers resolved
source [file join [file dirname [info script]] port_timing.tcl]
suppress_message STA 1212
read_corner_libraries SS
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SMR_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF)/smr_$::env(HANDOFF_MODE).sdc
