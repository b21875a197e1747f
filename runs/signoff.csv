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
