# timing at one corner (CORNER_NAME, default SS) in one mode (SIGNOFF_MODE, default func), with placement parasitics
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set corner [expr {[info exists ::env(CORNER_NAME)] ? $::env(CORNER_NAME) : "SS"}]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)
read_sdc flow/sdc/smr.sdc
source $platform/setRC.tcl
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M6
}
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
