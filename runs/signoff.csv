name,figure,value
smr,bench_fragment_cycles,22977
smr,cell_area_um2,6112.62
smr,core_area_um2,28659
smr,die_area_um2,30471.3
smr,excepted_endpoints,4642
smr,exceptions,11
smr,hold_slack_ns,0.002096
smr,max_delays_ns,16
smr,period_ns,1
smr,power_mw,34.1654
smr,setup_slack_ns,0.029176
smr,synth_cells,40856
smr,timed_endpoints,30898
smr,wire_length_um,337694
