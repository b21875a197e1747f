name,figure,value
plb_1200_lp,bench_latency_cycles,6
plb_1200_lp,bench_requests_per_cycle,3.85
plb_1200_lp,cell_area_um2,13802.9
plb_1200_lp,core_area_um2,50419.3
plb_1200_lp,die_area_um2,52390
plb_1200_lp,excepted_endpoints,184
plb_1200_lp,exceptions,10
plb_1200_lp,hold_slack_ns,0.008575
plb_1200_lp,max_delays_ns,0.8
plb_1200_lp,period_ns,0.833
plb_1200_lp,power_mw,96.2535
plb_1200_lp,setup_slack_ns,0.037177
plb_1200_lp,synth_cells,73203
plb_1200_lp,timed_endpoints,71470
plb_1200_lp,wire_length_um,766135
