name,figure,value
cording_scc,bench_drain_cycles,2849
cording_scc,bench_playout_cycles,5
cording_scc,cell_area_um2,1.09296e+06
cording_scc,core_area_um2,8.42932e+06
cording_scc,die_area_um2,8.5606e+06
cording_scc,excepted_endpoints,0
cording_scc,exceptions,2
cording_scc,hold_slack_ns,0.079127
cording_scc,period_ns,11.625
cording_scc,power_mw,27.2991
cording_scc,setup_slack_ns,0.94253
cording_scc,synth_cells,38734
cording_scc,timed_endpoints,89432
cording_scc,wire_length_um,6.03353e+06
