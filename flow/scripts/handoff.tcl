# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/6_final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/sdc/smr.sdc
read_spef $::env(RESULTS)/6_final.spef

# the chip's own drivers replace the SDC's, which would otherwise be counted into every arc
set_drive 0 [all_inputs]
write_timing_model -library_name smr_$corner $::env(HANDOFF)/smr_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $::env(HANDOFF)/smr.lef
}
