name,figure,value
smr,bench_fragment_cycles,22968
smr,cell_area_um2,6439.42
smr,core_area_um2,28659
smr,die_area_um2,30471.3
smr,excepted_endpoints,16264
smr,exceptions,11
smr,hold_slack_ns,0.006339
smr,max_delays_ns,16
smr,period_ns,1
smr,power_mw,54.6156
smr,setup_slack_ns,0.025751
smr,synth_cells,40808
smr,timed_endpoints,30836
smr,wire_length_um,339657
