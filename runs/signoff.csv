name,figure,value
smr,bench_fragment_cycles,22968
smr,cell_area_um2,6196.7
smr,core_area_um2,28659
smr,die_area_um2,30471.3
smr,excepted_endpoints,4640
smr,exceptions,11
smr,hold_slack_ns,0.004238
smr,max_delays_ns,16
smr,period_ns,1
smr,power_mw,53.3734
smr,setup_slack_ns,0.031707
smr,synth_cells,40820
smr,timed_endpoints,30881
smr,wire_length_um,333569
