name,figure,value
jialing_aoa,bench_latency_cycles,1507
jialing_aoa,cell_area_um2,712152
jialing_aoa,core_area_um2,6.29235e+06
jialing_aoa,die_area_um2,6.40648e+06
jialing_aoa,excepted_endpoints,0
jialing_aoa,exceptions,2
jialing_aoa,hold_slack_ns,0.149501
jialing_aoa,period_ns,12.0192
jialing_aoa,power_mw,92.5389
jialing_aoa,setup_slack_ns,0.67773
jialing_aoa,synth_cells,53411
jialing_aoa,timed_endpoints,36834
jialing_aoa,wire_length_um,4.68122e+06
jialing_aoa_eco,bench_latency_cycles,1507
jialing_aoa_eco,cell_area_um2,712152
jialing_aoa_eco,core_area_um2,6.29235e+06
jialing_aoa_eco,die_area_um2,6.40648e+06
jialing_aoa_eco,excepted_endpoints,0
jialing_aoa_eco,exceptions,2
jialing_aoa_eco,hold_slack_ns,0.147253
jialing_aoa_eco,period_ns,12.0192
jialing_aoa_eco,power_mw,92.3914
jialing_aoa_eco,setup_slack_ns,0.67773
jialing_aoa_eco,synth_cells,53411
jialing_aoa_eco,timed_endpoints,36834
jialing_aoa_eco,wire_length_um,4.67096e+06
