name,figure,value
digne_orr,cell_area_um2,423466
digne_orr,core_area_um2,2.59005e+06
digne_orr,die_area_um2,2.66176e+06
digne_orr,excepted_endpoints,3084
digne_orr,exceptions,34
digne_orr,hold_slack_ns,0.086963
digne_orr,max_delays_ns,96.6
digne_orr,period_ns,12.2
digne_orr,setup_slack_ns,1.11937
digne_orr,synth_cells,29385
digne_orr,timed_endpoints,31024
digne_orr,wire_length_um,1.65706e+06
