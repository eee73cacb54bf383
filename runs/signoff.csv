name,figure,value
aulrx,bench_re_cycles,6786
aulrx,cell_area_um2,25504.9
aulrx,core_area_um2,57332.2
aulrx,die_area_um2,59448.8
aulrx,excepted_endpoints,8
aulrx,exceptions,6
aulrx,hold_slack_ns,0.005808
aulrx,max_delays_ns,0.93
aulrx,period_ns,0.93
aulrx,power_mw,90.8989
aulrx,setup_slack_ns,0.024204
aulrx,synth_cells,149383
aulrx,timed_endpoints,131748
aulrx,wire_length_um,801589
