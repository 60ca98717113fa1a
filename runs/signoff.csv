name,figure,value
digne_orr,bench_acq_phases_per_correlator_period,1
digne_orr,bench_cycles,577248
digne_orr,bench_samples_per_cycle,2
digne_orr,cell_area_um2,438392
digne_orr,core_area_um2,2.59005e+06
digne_orr,die_area_um2,2.66176e+06
digne_orr,excepted_endpoints,2966
digne_orr,exceptions,34
digne_orr,hold_slack_ns,0.07835
digne_orr,max_delays_ns,96.6
digne_orr,period_ns,12.2
digne_orr,power_mw,80.6353
digne_orr,setup_slack_ns,1.24391
digne_orr,synth_cells,29693
digne_orr,timed_endpoints,30990
digne_orr,wire_length_um,1.63747e+06
digne_orr_eco,bench_acq_phases_per_correlator_period,1
digne_orr_eco,bench_samples_per_cycle,2
digne_orr_eco,cell_area_um2,436521
digne_orr_eco,core_area_um2,2.59005e+06
digne_orr_eco,die_area_um2,2.66176e+06
digne_orr_eco,excepted_endpoints,2964
digne_orr_eco,exceptions,34
digne_orr_eco,hold_slack_ns,0.09908
digne_orr_eco,max_delays_ns,96.6
digne_orr_eco,period_ns,12.2
digne_orr_eco,power_mw,80.4871
digne_orr_eco,setup_slack_ns,0.782077
digne_orr_eco,synth_cells,29746
digne_orr_eco,timed_endpoints,30909
digne_orr_eco,wire_length_um,1.64146e+06
