run,name,flow_commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc,cell_area_um2,utilization_pct,placed_cells
001,first-placement,80cf26b,placement,0.823,0.000,-0.632,115,not routed,1045947,51.0,56738
002,halo-20,80cf26b,placement,0.654,0.000,-0.669,170,not routed,1046905,51.0,55970
003,capture-over-pins,f53b7aa,placement,0.665,0.000,-0.655,83,not routed,1053535,51.1,56611
004,feed-pitch,f53b7aa,placement,0.665,0.000,-0.655,83,not routed,1053535,51.1,56611
005,compact-64,80cf26b,placement,0.861,0.000,-0.645,not run,not routed,974498,51.0,50178
006,reference-placement,e7fd1d5,placement,0.520,0.000,-0.631,103,not routed,1045811,51.0,56703
007,current-rtl,b9e0be4,placement,0.892,0.000,-0.646,138,not routed,1055300,51.1,56689
008,first-route,7debbb7,routed,1.125,0.000,0.046,51,0,1068398,52.1,57082
009,port-buffers,a7f6b61,routed,1.116,0.000,0.038,47,0,1066216,52.1,57055
010,clock-net-layers,a7f6b61,routed,1.115,0.000,0.027,42,0,1062278,52.0,56682
011,eco-margin,aa166ce,routed,1.116,0.000,0.038,47,0,1066228,52.1,57055
012,current-rtl-route,0daf808,routed,0.967,0.000,0.004,21,0,1075865,52.2,57621
013,macro-advance,ffe20ed,routed,0.935,0.000,0.076,65,0,1089360,52.4,59014
014,clock-wires,bab8b4e,routed,0.942,0.000,0.072,76,0,1085500,52.5,58642
016,hold,7836354,routed,0.943,0.000,0.079,76,0,1092957,52.6,59646
023,clock-tree-1.1,43ebe14,routed,0.927,0.000,0.098,69,0,980300,51.0,52524
026,release-1.2-change,fcf0ac2,routed,0.925,0.000,0.098,2085,0,996848,51.2,53974
029,release-1.3-metal,0e868fb,routed,0.925,0.000,0.098,0,0,996848,51.2,53974
031,compact-arrangement-d,f706cc5,global route,0.472,0.000,0.100,836,not routed,,,
033,release-c1.0,3efcb52,routed,0.550,0.000,0.035,961,0,987973,65.9,52862
034,release-1.4-layout,926bd70,routed,0.886,0.000,0.080,896,0,997158,51.2,53906
035,release-1.4,cf5cf98,routed,0.886,0.000,0.080,896,0,997158,51.2,53906
037,release-1.5,9695c6c,routed,0.798,0.000,0.089,48,0,995371,51.2,53962
037,release-c1.1,aba5c3e,routed,0.368,0.000,0.060,344,0,1004896,66.2,54263
