name,figure,value
digne_orr,bench_acq_phases_per_correlator_period,1
digne_orr,bench_samples_per_cycle,2
digne_orr,cell_area_um2,420880
digne_orr,core_area_um2,2.59005e+06
digne_orr,die_area_um2,2.66176e+06
digne_orr,excepted_endpoints,3070
digne_orr,exceptions,34
digne_orr,hold_slack_ns,0.046068
digne_orr,max_delays_ns,96.6
digne_orr,period_ns,12.2
digne_orr,power_mw,93.7346
digne_orr,setup_slack_ns,0.438048
digne_orr,synth_cells,29359
digne_orr,timed_endpoints,31230
digne_orr,wire_length_um,1.61182e+06
