# block port timing at one corner, read from the hand-off netlist and SPEF
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(HANDOFF_CORNER)
suppress_msg 1212
read_corner_libraries $corner
read_verilog $::env(HANDOFF)/smr.v
link_design smr
read_mode_sdc func
read_spef $::env(HANDOFF)/smr.spef

write_port_timing $::env(HANDOFF_CHECK)/block_$corner.tsv
