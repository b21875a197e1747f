name,figure,value
plb,bench_latency_cycles,6
plb,bench_requests_per_cycle,3.85
plb,cell_area_um2,13171.9
plb,core_area_um2,50419.3
plb,die_area_um2,52390
plb,excepted_endpoints,184
plb,exceptions,10
plb,hold_slack_ns,0.008038
plb,max_delays_ns,0.9
plb,period_ns,0.909
plb,power_mw,155.672
plb,setup_slack_ns,0.059492
plb,synth_cells,74627
plb,timed_endpoints,70370
plb,wire_length_um,710338
plb_1200,bench_latency_cycles,6
plb_1200,bench_requests_per_cycle,3.85
plb_1200,cell_area_um2,13300.5
plb_1200,core_area_um2,50419.3
plb_1200,die_area_um2,52390
plb_1200,excepted_endpoints,184
plb_1200,exceptions,10
plb_1200,hold_slack_ns,0.009117
plb_1200,max_delays_ns,0.8
plb_1200,period_ns,0.833
plb_1200,power_mw,170.579
plb_1200,setup_slack_ns,0.061845
plb_1200,synth_cells,73022
plb_1200,timed_endpoints,71078
plb_1200,wire_length_um,732995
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
plb_eco,bench_latency_cycles,6
plb_eco,bench_requests_per_cycle,3.85
plb_eco,cell_area_um2,13187.2
plb_eco,core_area_um2,50419.3
plb_eco,die_area_um2,52390
plb_eco,excepted_endpoints,184
plb_eco,exceptions,10
plb_eco,hold_slack_ns,0.007864
plb_eco,max_delays_ns,0.9
plb_eco,period_ns,0.909
plb_eco,power_mw,155.703
plb_eco,setup_slack_ns,0.034321
plb_eco,synth_cells,74718
plb_eco,timed_endpoints,70434
plb_eco,wire_length_um,712714
