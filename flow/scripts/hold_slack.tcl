# hold slack of every endpoint at FF in func mode, from placement estimates or an extracted SPEF
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_FF_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/sdc/smr.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
}
report_checks -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 1000 > $::env(HOLD_TABLE)
