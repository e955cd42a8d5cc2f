name,figure,value
cording_scc,bench_drain_cycles,2849
cording_scc,bench_playout_cycles,5
cording_scc,cell_area_um2,980299
cording_scc,core_area_um2,8.42932e+06
cording_scc,die_area_um2,8.5606e+06
cording_scc,excepted_endpoints,0
cording_scc,exceptions,2
cording_scc,hold_slack_ns,0.098334
cording_scc,period_ns,11.625
cording_scc,power_mw,18.9901
cording_scc,setup_slack_ns,0.927333
cording_scc,synth_cells,36902
cording_scc,timed_endpoints,83920
cording_scc,wire_length_um,6.00227e+06
