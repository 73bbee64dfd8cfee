name,figure,value
jialing_aoa,bench_latency_cycles,1507
jialing_aoa,cell_area_um2,673372
jialing_aoa,core_area_um2,6.23497e+06
jialing_aoa,die_area_um2,6.3482e+06
jialing_aoa,excepted_endpoints,0
jialing_aoa,exceptions,2
jialing_aoa,hold_slack_ns,0.149506
jialing_aoa,period_ns,12.0192
jialing_aoa,power_mw,90.6257
jialing_aoa,setup_slack_ns,0.360769
jialing_aoa,synth_cells,51535
jialing_aoa,timed_endpoints,35460
jialing_aoa,wire_length_um,4.46407e+06
jialing_aoa_eco,bench_latency_cycles,1507
jialing_aoa_eco,cell_area_um2,673375
jialing_aoa_eco,core_area_um2,6.23497e+06
jialing_aoa_eco,die_area_um2,6.3482e+06
jialing_aoa_eco,excepted_endpoints,0
jialing_aoa_eco,exceptions,2
jialing_aoa_eco,hold_slack_ns,0.149506
jialing_aoa_eco,period_ns,12.0192
jialing_aoa_eco,power_mw,90.4558
jialing_aoa_eco,setup_slack_ns,0.360769
jialing_aoa_eco,synth_cells,51535
jialing_aoa_eco,timed_endpoints,35460
jialing_aoa_eco,wire_length_um,4.45475e+06
