name,figure,value
cording_scc,bench_drain_cycles,2849
cording_scc,bench_playout_cycles,5
cording_scc,cell_area_um2,995371
cording_scc,core_area_um2,8.42932e+06
cording_scc,die_area_um2,8.5606e+06
cording_scc,excepted_endpoints,0
cording_scc,exceptions,1
cording_scc,hold_slack_ns,0.088826
cording_scc,period_ns,11.625
cording_scc,power_mw,18.9295
cording_scc,setup_slack_ns,0.797613
cording_scc,synth_cells,37811
cording_scc,timed_endpoints,101520
cording_scc,wire_length_um,6.11059e+06
cording_scc_compact,bench_drain_cycles,2849
cording_scc_compact,bench_playout_cycles,5
cording_scc_compact,cell_area_um2,1.0049e+06
cording_scc_compact,core_area_um2,6.54017e+06
cording_scc_compact,die_area_um2,6.65159e+06
cording_scc_compact,excepted_endpoints,0
cording_scc_compact,exceptions,1
cording_scc_compact,hold_slack_ns,0.060082
cording_scc_compact,period_ns,11.625
cording_scc_compact,power_mw,19.3671
cording_scc_compact,setup_slack_ns,0.36789
cording_scc_compact,synth_cells,37811
cording_scc_compact,timed_endpoints,101520
cording_scc_compact,wire_length_um,5.99314e+06
