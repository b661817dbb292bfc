name,figure,value
fellhorn_mdm,bench_combine_word_cycles,4
fellhorn_mdm,bench_search_cycles,76064
fellhorn_mdm,cell_area_um2,626453
fellhorn_mdm,core_area_um2,3.1169e+06
fellhorn_mdm,die_area_um2,3.19426e+06
fellhorn_mdm,excepted_endpoints,6160
fellhorn_mdm,exceptions,14
fellhorn_mdm,hold_slack_ns,0.082668
fellhorn_mdm,max_delays_ns,10
fellhorn_mdm,period_ns,12.82
fellhorn_mdm,power_mw,45.8415
fellhorn_mdm,reception_power_mw,15.8415
fellhorn_mdm,setup_slack_ns,2.48837
fellhorn_mdm,synth_cells,46428
fellhorn_mdm,timed_endpoints,43800
fellhorn_mdm,wire_length_um,2.56801e+06
fellhorn_mdm_eco2,bench_combine_word_cycles,4
fellhorn_mdm_eco2,bench_search_cycles,76064
fellhorn_mdm_eco2,cell_area_um2,610105
fellhorn_mdm_eco2,core_area_um2,4.55284e+06
fellhorn_mdm_eco2,die_area_um2,4.64616e+06
fellhorn_mdm_eco2,excepted_endpoints,5924
fellhorn_mdm_eco2,exceptions,14
fellhorn_mdm_eco2,hold_slack_ns,0.08683
fellhorn_mdm_eco2,max_delays_ns,12
fellhorn_mdm_eco2,period_ns,12.82
fellhorn_mdm_eco2,power_mw,46.1679
fellhorn_mdm_eco2,reception_power_mw,16.1679
fellhorn_mdm_eco2,setup_slack_ns,0.79606
fellhorn_mdm_eco2,synth_cells,46691
fellhorn_mdm_eco2,timed_endpoints,43807
fellhorn_mdm_eco2,wire_length_um,2.54807e+06
fellhorn_mdm_fast,bench_combine_word_cycles,4
fellhorn_mdm_fast,bench_search_cycles,76064
fellhorn_mdm_fast,cell_area_um2,626453
fellhorn_mdm_fast,core_area_um2,3.1169e+06
fellhorn_mdm_fast,die_area_um2,3.19426e+06
fellhorn_mdm_fast,excepted_endpoints,6160
fellhorn_mdm_fast,exceptions,14
fellhorn_mdm_fast,hold_slack_ns,0.082668
fellhorn_mdm_fast,max_delays_ns,10
fellhorn_mdm_fast,period_ns,10.68
fellhorn_mdm_fast,power_mw,48.3095
fellhorn_mdm_fast,reception_power_mw,18.3095
fellhorn_mdm_fast,setup_slack_ns,0.412371
fellhorn_mdm_fast,synth_cells,46428
fellhorn_mdm_fast,timed_endpoints,43800
fellhorn_mdm_fast,wire_length_um,2.56801e+06
