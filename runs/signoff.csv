name,figure,value
smr,bench_fragment_cycles,22968
smr,cell_area_um2,6272.2
smr,core_area_um2,28659
smr,die_area_um2,30471.3
smr,excepted_endpoints,4632
smr,exceptions,11
smr,hold_slack_ns,0.004041
smr,max_delays_ns,16
smr,period_ns,1
smr,power_mw,53.9337
smr,setup_slack_ns,0.030696
smr,synth_cells,40820
smr,timed_endpoints,30851
smr,wire_length_um,344132
