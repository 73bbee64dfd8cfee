name,figure,value
jialing_aoa,bench_latency_cycles,1507
jialing_aoa,cell_area_um2,676626
jialing_aoa,core_area_um2,6.23497e+06
jialing_aoa,die_area_um2,6.3482e+06
jialing_aoa,excepted_endpoints,0
jialing_aoa,exceptions,2
jialing_aoa,hold_slack_ns,0.149963
jialing_aoa,period_ns,12.0192
jialing_aoa,power_mw,92.1164
jialing_aoa,setup_slack_ns,0.326634
jialing_aoa,synth_cells,51535
jialing_aoa,timed_endpoints,35586
jialing_aoa,wire_length_um,4.55347e+06
jialing_aoa_eco,bench_latency_cycles,1507
jialing_aoa_eco,cell_area_um2,676629
jialing_aoa_eco,core_area_um2,6.23497e+06
jialing_aoa_eco,die_area_um2,6.3482e+06
jialing_aoa_eco,excepted_endpoints,0
jialing_aoa_eco,exceptions,2
jialing_aoa_eco,hold_slack_ns,0.142716
jialing_aoa_eco,period_ns,12.0192
jialing_aoa_eco,power_mw,91.9483
jialing_aoa_eco,setup_slack_ns,0.326634
jialing_aoa_eco,synth_cells,51535
jialing_aoa_eco,timed_endpoints,35586
jialing_aoa_eco,wire_length_um,4.54418e+06
jialing_aoa_fix,bench_latency_cycles,1507
jialing_aoa_fix,cell_area_um2,676629
jialing_aoa_fix,core_area_um2,6.23497e+06
jialing_aoa_fix,die_area_um2,6.3482e+06
jialing_aoa_fix,excepted_endpoints,0
jialing_aoa_fix,exceptions,2
jialing_aoa_fix,hold_slack_ns,0.142715
jialing_aoa_fix,period_ns,12.0192
jialing_aoa_fix,power_mw,91.9492
jialing_aoa_fix,setup_slack_ns,0.326635
jialing_aoa_fix,synth_cells,50129
jialing_aoa_fix,timed_endpoints,35590
jialing_aoa_fix,wire_length_um,4.54588e+06
