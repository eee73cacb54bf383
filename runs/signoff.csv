name,figure,value
aulrx,bench_re_cycles,6786
aulrx,cell_area_um2,24883.8
aulrx,core_area_um2,57332.2
aulrx,die_area_um2,59448.8
aulrx,excepted_endpoints,8
aulrx,exceptions,6
aulrx,hold_slack_ns,0.003765
aulrx,logic_power_mw,27.1377
aulrx,max_delays_ns,0.93
aulrx,period_ns,0.93
aulrx,power_mw,60.5837
aulrx,setup_slack_ns,0.023158
aulrx,synth_cells,131527
aulrx,timed_endpoints,132704
aulrx,wire_length_um,851744
