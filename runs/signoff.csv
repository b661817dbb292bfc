name,figure,value
fellhorn_mdm,bench_combine_word_cycles,4
fellhorn_mdm,bench_search_cycles,76064
fellhorn_mdm,cell_area_um2,594074
fellhorn_mdm,core_area_um2,4.55284e+06
fellhorn_mdm,die_area_um2,4.64616e+06
fellhorn_mdm,excepted_endpoints,5896
fellhorn_mdm,exceptions,14
fellhorn_mdm,hold_slack_ns,0.08457
fellhorn_mdm,max_delays_ns,12
fellhorn_mdm,period_ns,12.82
fellhorn_mdm,power_mw,53.4247
fellhorn_mdm,setup_slack_ns,1.19603
fellhorn_mdm,synth_cells,46852
fellhorn_mdm,timed_endpoints,43729
fellhorn_mdm,wire_length_um,2.5012e+06
fellhorn_mdm-eco1,bench_combine_word_cycles,4
fellhorn_mdm-eco1,bench_search_cycles,76064
fellhorn_mdm-eco1,cell_area_um2,594774
fellhorn_mdm-eco1,core_area_um2,4.55284e+06
fellhorn_mdm-eco1,die_area_um2,4.64616e+06
fellhorn_mdm-eco1,excepted_endpoints,5898
fellhorn_mdm-eco1,exceptions,14
fellhorn_mdm-eco1,hold_slack_ns,0.08457
fellhorn_mdm-eco1,max_delays_ns,12
fellhorn_mdm-eco1,period_ns,12.82
fellhorn_mdm-eco1,power_mw,53.4337
fellhorn_mdm-eco1,setup_slack_ns,0.619158
fellhorn_mdm-eco1,synth_cells,46596
fellhorn_mdm-eco1,timed_endpoints,43735
fellhorn_mdm-eco1,wire_length_um,2.5075e+06
