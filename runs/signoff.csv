name,figure,value
aulrx,bench_re_cycles,6786
aulrx,cell_area_um2,24990.2
aulrx,core_area_um2,57332.2
aulrx,die_area_um2,59448.8
aulrx,excepted_endpoints,8
aulrx,exceptions,6
aulrx,hold_slack_ns,0.005784
aulrx,logic_power_mw,27.5081
aulrx,max_delays_ns,0.93
aulrx,period_ns,0.93
aulrx,power_mw,60.9532
aulrx,setup_slack_ns,0.024282
aulrx,synth_cells,132572
aulrx,timed_endpoints,132712
aulrx,wire_length_um,844974
